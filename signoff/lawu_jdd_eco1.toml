include = ["signoff/lawu_jdd.limits.toml", "signoff/lawu_jdd.common.toml"]
design = "build/flow/eco1/design.json"
patience = 3

# Release 1.0's database with functional ECO 1: the RTL of eco/eco1.patch, synthesized, and its changed
# cones copied into the routed database by flow/eco1.tcl.
[files]
synth = "build/flow/eco1/synth/lawu_jdd.v"
def = "build/flow/eco1/lawu_jdd.def"
gds = "build/flow/eco1/final/lawu_jdd.gds"

[frozen]
start = "build/flow/eco/lawu_jdd.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = [
  "*eco1_*",
  "u_sched.access_tag*",
  "u_sched.u_arbiter.access[9]*", "u_sched.u_arbiter.access[10]*",
  "u_sched.u_arbiter.aux_address*",
  "u_sched.u_arbiter.bank_taken*", "u_sched.u_arbiter.bank_writer*",
  "u_sched.u_arbiter.source[8]*", "u_sched.u_arbiter.source[19]*", "u_sched.u_arbiter.source[30]*",
  "u_sched.u_arbiter.source[41]*",
  "u_sched.u_feeder.head", "u_sched.u_feeder.head$*", "u_sched.u_feeder.held[0]*",
  "u_sched.u_feeder.held[1]*", "u_sched.u_feeder.snapshot_access", "u_sched.u_feeder.snapshot_access$*",
  "u_sched.u_feeder.snapshot_write_access", "u_sched.u_feeder.snapshot_write_access$*",
  "u_sched.u_feeder.snapshot_pending[*",
]
reason = "ECO 1 changes the next state of these 66 registers (the arbiter's grant rule, and the turbo feeder and access tag that read its grants; every other register, macro and port input is proved unchanged by scripts/eco_patch.py): their fan-in cones are copied in as cells named eco1_*, the gates left dead are swept, and the 62 of them whose outputs have room take their clock one buffer (eco1_skew*, one on each of 7 leaves) later"

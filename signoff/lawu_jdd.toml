include = ["signoff/lawu_jdd.limits.toml", "signoff/lawu_jdd.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lawu_jdd.v"
def = "build/flow/eco/lawu_jdd.def"
gds = "build/flow/final/lawu_jdd.gds"


# RELEASE 2.0 TARGETS
# Area and power recovery against release 1.1 (run r13: 130,850 cells, 21,216 um2, 82.6 mW of standard
# cells on the workload at TT).
[[goal]]
figure = "placed_cells"
max = 100000

[[goal]]
figure = "cell_area_um2"
max = 19100

[[goal]]
figure = "standard_cell_power_mw"
value = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max = 74.3

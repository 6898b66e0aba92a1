ECO 1
=====

Release 1.1 is release 1.0's routed database with functional ECO 1. From
release 2.0 on, ECO 1 is part of the RTL, so the current build and CI use
none of the files below. They are kept as they ran, at commit ``6d8183c``
(tag ``v1.1``), whose Makefile rebuilds release 1.1 with them (``make eco1``,
``make eco1-gds``, ``make eco1-check-bad``, and ``make signoff`` with
``SIGNOFF_CONFIG=signoff/lawu_jdd_eco1.toml``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``eco/eco1.patch``
     - The RTL change of ECO 1 against release 1.0.
   * - ``eco/proof/miter.sv``
     - Miter of the bank arbiter before and after the change.
   * - ``scripts/arbiter_probe.py``
     - Copies the arbiter for that proof.
   * - ``scripts/eco_patch.py``
     - Finds the registers whose next state changes, and proves the ECO
       netlist against the patched RTL's netlist.
   * - ``scripts/def_layer_changes.py``
     - Lists the nets whose wiring the ECO changed, by layer.
   * - ``flow/eco1.tcl``
     - Copies the changed cones into the routed database, then places,
       routes and repairs them.
   * - ``signoff/lawu_jdd_eco1.toml``
     - Sign-off configuration of release 1.1.
   * - ``tools/eco_hooks.tcl``
     - Repair settings of ``flow/eco1.tcl``.

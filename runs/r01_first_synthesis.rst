r01: first synthesis of the full RTL
====================================

The first synthesis of every unit at full size, at the slow corner (SS,
0.63 V, 100 C) with a 1.0 ns clock, registers and their polarity kept, and
clock gates kept. The RTL was the integration tree before its first commit,
so this run decided the next changes but its netlist is not reproducible from
a commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_det_turbo``
     - 32,975
   * - ``u_det_first``
     - 30,408
   * - ``u_lanes``
     - 25,681
   * - ``u_sched``
     - 14,889
   * - top-level logic (operand and write-data multiplexers)
     - 5,035
   * - ``u_app_rf`` (depth 8)
     - 4,279
   * - ``u_out``
     - 3,025
   * - ``u_bank0`` to ``u_bank3``
     - about 730 each
   * - ``u_regs``, ``u_ingest``, ``u_regs_core``, ``u_ext_mem``, ``u_chk_mem``
     - 900, 746, 381, 223, 29
   * - total
     - 121,494 cells, 32,090 registers

The synthesis estimate of the worst slack before any repair was -209 ps.

Diagnosis
---------

The plan counted 23,000 cells for both detectors and 56,000 logic cells in
all. The detectors alone came to 63,000. In each detector the three
branch-metric units (warm-up, forward, backward) were about 6,500 cells each,
60% of the detector, because each forms 64 clipped squared errors a cycle.

Decision
--------

* The branch metric was studied on its own (r02) and changed.
* No unit is cut or padded to reach the statement of work's estimate of 50,000 cells. The planned
  size is corrected from the measured count once the RTL is committed (r03).

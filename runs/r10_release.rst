r10: release run, signed off
============================

``make signoff`` in a clean clone of commit ``df28fd3``, with an empty build
folder: synthesis to GDS, then ``signoff run signoff/lawu_jdd.toml -j 3
--record`` in both modes at SS, TT and FF, then every own check. The flow
took about 15 minutes on 8 threads, the sign-off 110 minutes and the own
checks 12.

Result: SIGNOFF PASS, 27 checks passed; lock, frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (the clone is outside the
project's checkout, so lock compared nothing). Every own check passed
(``OWN CHECKS PASS``). ``runs/signoff.csv`` holds the run's recorded figures.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - setup slack, SS / TT / FF (ps)
     - +18.1 / +199.5 / +270.6
     - +10.0 / +166.8 / +226.4
   * - hold slack, SS / TT / FF (ps)
     - +7.4 / -1.4 / -11.5
     - +20.1 / +13.4 / +6.2
   * - register clock slew at TT (ps)
     - 79.8
     - 46.2
   * - pins over the slew limit at SS
     - 19
     - 0
   * - clock skew, mean insertion at SS (ps)
     - 94.7, 356
     - 91.2, 431
   * - port registers off the mean, clk at SS (ps)
     - 45.0
     - 37.9
   * - die
     - 186.84 x 296.46 um, 1.587:1
     - 186.03 x 297.54 um, 1.5994:1, 55,351 um2
   * - utilisation after routing
     - 61.0%
     - 60.2%
   * - power on the workload at TT
     - 144.0 mW
     - 141.6 mW
   * - static drop VDD / VSS
     - 1.64% / 1.49%
     - 1.62% / 1.48%
   * - wire
     - 1.12 m
     - 1.10 m, no router violation
   * - placed cells
     - 134,272
     - 128,211

Report lines::

    PASS  slack        36 of 36 items passed, 4047 s
    PASS  electrical   13 of 13 items passed, 4035 s
    PASS  clocks       16 of 16 items passed, 5538 s
    PASS  sdc          21 of 21 items passed, 5538 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lawu_jdd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The flow's own timing now reads what sign-off reads. The ECO reported setup
+0.9 ps and hold +5.0 ps; the layout report, timed one corner at a time on
sign-off's parasitics, read setup +10.0 ps at SS and hold +20.2, +13.6 and
+6.3 ps at SS, TT and FF, within 0.2 ps of sign-off.

The flat timing of the layout report puts the clock tree's insertion at 364
to 549 ps at SS, a spread of 168 ps with the 5% derates counted on both
sides; sign-off's skew figure is 91.2 ps. The ECO left 10,561 hold buffers.

Not covered by this run: the bench's new check of the zero fill (commit
``6a74a98``, after this run), whose own run of lock, design, bench, coverage
and mutants gave 30 of 30 and 17 of 20 mutants. Survivors 91, 104 and 108 stay
listed in ``tb/README.rst``.

r02: branch-metric cost against decoding margin
===============================================

Each alternative was synthesised alone (slow corner, 1.0 ns, the flow's
rules) and run in the reference model on full 75-position sectors with the
targets (14, 10, 3, 1) and (12, 11, 4, 2). Residual errors are after the full
decoder, with the number of failing sectors in brackets; raw errors are the
first-pass hard decisions. Sigma 5 and 6 used 10 sectors, the others 40.

.. list-table::
   :header-rows: 1

   * - Branch metric
     - Unit cells (no prior / prior)
     - First-pass detector
     - Residual at sigma 7
     - Residual at sigma 7.5
     - Residual at sigma 8
   * - squares of clipped errors, 1/16 (before)
     - 6,134 / 6,326
     - 32,595
     - 60 (12)
     - 6,508 (40)
     - 46,592 (40)
   * - 4-bit squares, same scale
     - 5,212 / 5,479
     -
     - 16 (5)
     - 1,112 (38)
     - 28,994 (40)
   * - 4-bit squares, 1/64
     - 4,524 / 5,039
     - 28,167
     - 0
     - 0
     - 0
   * - 4-bit absolute errors, unscaled (chosen)
     - 3,386 / 3,961
     - 24,334
     - 0
     - 0
     - 19 (6)

The old metric lost most of its margin to its 1/16 scale, not to the square.
The absolute error of 4 bits loses about half a sigma against 4-bit squares at
1/64, for about twice the saving, and still decodes cleanly at sigma 7.5. The
DR-9 bounds hold: the largest state-metric spread seen was 82 and the widest
compare 97.

Fix
---

The specification, the model, ``branch_metric`` and the vectors changed
together. The first-pass detector fell by 25%, the turbo detector by 22%. The
detector's unit bench matched the model bit for bit on its mixed, gap and
full-scale cases.

Not checked
-----------

The statement that a clip of 63 gave wrong winners at sigma 4 was measured
with the old metric and was not repeated with the new one.

Run 08: the subtraction loop after the second review
=====================================================

A second review of the plan's subtraction loop gave three cases, and each failed on
the model and the RTL of run 07 (design review rows 14 to 16). The loop subtracted
the template at whole bins, so a target 0.4 bin off its cell left a residual whose
refilter peak became a second return. A listed peak that moved after a subtraction
was reported twice, once at its stale cell. A weak return beside a strong one was
never re-tested, because the refilter tested only the cells whose own output changed.

The previous model and RTL, with the review's figures (8 taps, 2 guard cells):

============================== ============================== ===========================
Case                           Run 07 (model and RTL)         After the change
============================== ============================== ===========================
Offset target at 501 + 0.4     returns at 501 and 503         one return at 501
200 and 100, seven bins apart  returns at 500, 506, 509       returns at 500 and 507
1,000 and 100 at 100 and 112   one return at 100              returns at 100 and 112
============================== ============================== ===========================

The fix follows the specification's new "Subtraction and refilter" section. The fit
runs before the subtraction, and the template is interpolated to the fitted position
over T + 1 bins. Every cell whose output, neighbour or reference cells changed is
re-tested, 3T + 4G + 31 bins, so ``GUARD`` is limited to 3 and a window at 12 taps
is 40 words. The waiting entries among the re-tested cells are removed and the
window's candidates listed in rank order.

A review of the revised loop then showed the residue of a saturated or offset
return listed as extra returns (row 17). A candidate within D cells of a done entry
is no longer listed. The four histograms of that review that were rerun on the
changed model give no extra return. It
also showed that the CFAR masks itself at 12 taps with the reset settings (row 18).
That stays open, because the cure needs more guard cells than the cycle budget
allows.

The three cases run at 6, 8 and 12 taps in the bench's ``hidden`` run, exact and with
Poisson noise, and as model tests with the review's own figures. On the RTL of run
07 (built with Verilator and G = 3) all 27 histograms of the case failed, each with
the record that the previous model gives.

Figures of commit ``518246a`` (RTL), from ``signoff run --only
lock,design,bench,coverage,mutants`` (output ``build/signoff/cov5``),
``scripts/bench_taps.sh 6 8`` and synthesis:

=============================== ================= =================
Figure                          Run 07            Run 08
=============================== ================= =================
Cycles per histogram, 12 taps   657               694
Cycles per histogram, 6 / 8     617 / 633         661 / 669
Synthesised cells               25,802            28,162
``subtract_loop`` cells         not recorded      6,635
Registers                       7,829             8,105
Clock gates                     589               616
Line / branch coverage          98.96% / 98.07%   99.01% / 98.13%
Mutants caught, all             30 of 30          28 of 30
Mutants caught, control         18 of 20          18 of 20
=============================== ================= =================

The budget at 12 taps is now 694 cycles of the 700 allowed. The mutant run counted
one mutant of each draw as proved equivalent and set one aside. Four survivors are
listed in its ``mutants.csv`` (17, 31, 101 and 110), and their answer is in run 09.

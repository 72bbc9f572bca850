..
   ---------------------------------------------------------------------------
   rtl_freeze.rst  RTL freeze of the block
   ---------------------------------------------------------------------------

=================
RTL freeze
=================

The RTL is frozen at commit 9bbd7e7, the last commit that changed ``rtl/``. The full sign-off run s1
(runs/signoff_s1.rst) passed every check that judges the RTL and its netlists on that RTL: bench, coverage, mutants,
gate-level simulation, equivalence, the RTL comparison, structure and crossings. The bench has since grown, as
tests/faults and the run records show, without an RTL change.

After the freeze, a change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and its commit
names that reason.

Changes after the freeze
========================

One change was made after the freeze, at commit 4852d92, for two synthesis reports. Its reasons and effects are
given below.

===========================================  ==================================================  ======================
Report                                       Change                                              Effect
===========================================  ==================================================  ======================
Box-cost synthesis (``make box-cost``):      ``N_BOXES`` from 12 to 11                           36,792 cells, within
38,040 cells at 12 boxes, 36,792 at 11                                                           0.6% of 37,000
Register record of synthesis: register bits  The output stage's partial products and each        No register removed
that nothing reads were removed              glare box's rise keep the used bits alone, and      by synthesis, so the
                                             the check registers stand outside synthesis         equivalence check
                                                                                                 pairs registers
===========================================  ==================================================  ======================

The bench's twelve runs passed on the changed RTL before the commit, and the full sign-off of run r17 passed every
check that judges the RTL and its netlists on it (bench, coverage, mutants, gate-level simulation, equivalence, the
RTL comparison, structure and crossings).

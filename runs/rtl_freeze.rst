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

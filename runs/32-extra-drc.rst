.. ==========================================================================
.. 32-extra-drc.rst
.. The kit's extra DRC rules on the release layout
.. ==========================================================================

Run 32: extra DRC rules
=======================

This run is ``signoff run signoff/hessian_bdet_drc.toml --only drc -D
flow=build/flow -j 8``, the drc group with ``[decks] extra_rules = true`` in
a configuration of its own, on run 30's GDS. Run 31 rebuilt that layout from
a clean clone with the same DEF, and its GDS differs only in the dates of
its records, so this is the release layout. A release run of over 10,000
cells leaves the extra rules out, so they are not part of run 31.

Three earlier starts ran beside a whole sign-off run. Each was stopped when
free memory fell low (the extra rules take up to 6 GB a part, and the
sign-off run over 30 GB), and one start beside the hand-off sessions let the
machine end a sign-off run for memory. The start recorded here ran alone
from 23:37, and the session closed at 00:40 before it ended, so the check
has no verdict and counts as not run.

The parts that ended found no marker:

========================== ============= =========
Part                       Time (s)      Markers
========================== ============= =========
main rules, wells          501           0
main rules, back end       844           0
main rules, front end      816           0
extra rules, part 1        668           0
extra rules, part 2        1,811         0
extra rules, part 4        2,099         0
extra rules, part 5        1,169         0
extra rules, part 0        not ended     \-
extra rules, part 3        not ended     \-
========================== ============= =========

Parts 0 and 3 had run 53 and 14 minutes when the session closed. On run 20's
GDS an earlier start with four jobs ended parts 1 to 5 with no marker and
left part 0 unfinished after 84 minutes. The extra rules therefore remain
open for release 1.0. A start with the machine to itself needs about two
hours.

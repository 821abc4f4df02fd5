.. ===========================================================================
.. budgets.rst
.. Partition port budgets
.. ===========================================================================

===========================
Finke-SISO timing budgets
===========================

1. Cluster ports
================

The cluster's port budgets are those of the statement of work. They are
given in mode ``func`` below, and mode ``shift`` keeps the same fractions
of its 10 ns period.

=================  ==================  ==================
Ports              Input delay (ps)    Output delay (ps)
=================  ==================  ==================
``sym_*``          0 to 400            n/a
``rst_n``          0 to 400            n/a
``llr_*``          n/a                 0 to 450
=================  ==================  ==================

2. Partition ports
==================

Every partition input is registered at the pin, and every partition
output leaves a register beside the pin. On the spine side, each input is
driven by a lane station and each output goes to a clip station, both
placed beside the partition's edge. Each side therefore needs one
register's clock-to-output or setup time and a few micrometres of wire.
The period is split 60% to the spine and 40% to the partition in both
directions, which leaves the partition 400 ps minus 30 ps of uncertainty
for a path from its pin to a register or from a register to its pin.

=================================  ==================  ==================
Partition ports                    Input delay (ps)    Output delay (ps)
=================================  ==================  ==================
``in_*``, ``rst_n``, test inputs   0 to 600            n/a
``out_*``, ``scan_out``            n/a                 0 to 600
=================================  ==================  ==================

Mode ``shift`` keeps 60% of its 10 ns period. The budgets are counted
from the mean clock arrival at the partition's registers. They are to be
rebudgeted once from flat timing across both levels, which has not run
yet.

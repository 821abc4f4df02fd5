.. ===========================================================================
.. lane_g12.rst
.. Lane runs of grade g12
.. ===========================================================================

======================
Lane runs of grade g12
======================

The lane of grade g12 is laid out with ``make GRADE=g12 lane-final
lane-views NUM_CORES=8`` from g10's RTL, with the grade's constraints at
833 ps, the fixed outline of release 1.1 and the grid of the record
"Lane grid for grade g12". Synthesis keeps SLVT out and gives the netlist of
release 1.1 (19,346 cells, 3,099.5 um2, 15,139 RVT and 4,201 LVT), and
every later repair may swap cells to SLVT.

1. Run g1
=========

Run g1 (commit ae80222) closed setup through global route. The repair
after the floorplan swapped 209 cells to a faster Vt, and the one after
global placement left -0.007 ns with ideal clocks:

.. code-block:: text

   final |  0 | 373 |  0 | 0 | 44 | +0.1% |  0.226 | ...   (floorplan, 209 VT)
   final |  1 | 958 | 37 | 10 | 33 | +0.2% | -0.007 | ...  (placement)
   final |  6 | 351 | 28 |  8 | 38 | +0.2% |  0.021 | ...  (clock tree, 271 VT)
   final | 13 | 620 | 36 |  3 | 91 | +0.2% |  0.051 | ...  (global route, 483 VT)

Hold did not close. After the clock tree 845 endpoints failed, most of
them the port registers and scan inputs, and the repair fixed all but
one:

.. code-block:: text

   [INFO RSZ-0046] Found 130 endpoints with hold violations.
       final |  0 |  0 |  0 | +0.3% | -73.218 | -76.004 | rst_q$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock reaches rst_q at 324.8 ps at FF, 63 ps after the mean arrival
from which the port budgets count, so the path from rst_n needs about
85 ps of delay with the 15 ps margin. The rst_n port buffer also drives
the gating of ``in_valid_q`` and ``output_live``, and the path from
rst_n into ``out_llr[17]`` had +23.2 ps of setup slack. The hold repair
takes the setup slack of the driver, the port buffer, for every load,
so no buffer on that net passed its test, although the path into rst_q
itself had +198.1 ps. The run was stopped in detailed routing.

2. Run g2
=========

Run g2 (commit bc5b0f4) inserted a buffer before rst_q's D pin after the
clock tree and before the lane's post-CTS steps, so that the repair saw
the slack of rst_q's own path. The stages from the clock tree on ran
again, and rst_q closed. The next endpoint on a shared driver,
``in_valid_q`` (``in_valid & rst_n``), then stayed open:

.. code-block:: text

   final | 6 | 4 | 0 | +1.6% | -42.607 | -78.797 | in_valid_q$_DFF_P_/D   (clock tree)
   final | 0 | 0 | 0 | +0.3% | -16.921 | -16.921 | in_valid_q$_DFF_P_/D   (global route)

Setup at global route was the same as in run g1 (+0.051 ns). The run was
stopped in detailed routing.

3. Run g3
=========

Run g3 (commit 0d1c050) generalizes the step. After the lane's post-CTS
repair, every endpoint left below the hold margin gets a buffer of its
own before the pin, and hold repair runs again
(``flow/scripts/lane_post_cts_g12.tcl``). On run g2's global-route
database, with placement parasitics, the step took 136 endpoints below
the 15 ps margin to 27, and ``in_valid_q`` from -16.9 ps to -1.0 ps in
the flow's constraints, whose input minimum is 10 ps beyond the
sign-off's. ``insert_buffer`` crashed (signal 11 in
``dbBlock::makeNewInstName``) when no name was given for the new cell,
so the step names each one.

In run g3 itself the step split 38 endpoints after the clock tree, and
the repair then left ``in_valid_q`` at -29.8 ps, while setup fell to
-19.3 ps, because some of the split endpoints had less setup slack than
the buffer's delay. The path from ``rst_n`` into ``in_valid_q`` had only
+57.0 ps of setup at SS after the first hold buffers, against about
100 ps at SS that the 39 ps of delay at FF would cost. The flow's input
budget of 60% of the period (500 ps) leaves the port registers too
little setup for the hold buffers that their inputs need, since the
tree clocks them about 60 ps after the mean arrival from which both
budgets count. The run was stopped after the clock tree.

4. Run g4
=========

Run g4 (commit 47db645) builds the lane against 52% of the period for
the spine (433 ps) instead of 60%, 17 ps beyond the sign-off's 50%, and
splits only endpoints with more than 100 ps of setup slack. The flow
constraints changed, so every stage ran again from synthesis.

At global route the flow's report gave +0.030 ns of setup at SS and
+15.0 ps of hold at FF in the flow's constraints, with 91 hold buffers.
The run went on through detailed routing to the merged GDS. Its
``lane-views`` step then stopped:

.. code-block:: text

   views_correct: scan_out[3] clock-to-output table on template_2, not on loads

The timing-model writer names one template for each set of axes it
meets, and scan_out[3]'s load axis differed from the other outputs', so
its table came on a second template. The correction script accepted only
the first. Since commit bfb33cb it reads every template of the view and
takes a clock-to-output table on any template whose one variable is the
output load; a table on any other template still stops it. The build of
run g4 was lost with its machine before its views were written again, so
its sign-off did not run.

5. Run g5
=========

Run g5 is one ``make GRADE=g12 signoff`` at 8 threads from an empty build
folder, in a clean clone of commit bfb33cb. Its lane stages repeat run
g4's settings; only the view correction differs.

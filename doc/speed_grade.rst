.. ===========================================================================
.. speed_grade.rst
.. Speed grade g12 at 1.2 GHz: plan and levers
.. ===========================================================================

==================================
Finke-SISO speed grade g12
==================================

1. Grade
========

Grade g12 runs the cluster at 1.2 GHz, with ``core_clk`` at 833 ps in
mode ``func`` at SS (0.63 V, 100 C), 5% OCV and 30 ps setup and 8 ps
hold uncertainty. Hold is closed at FF, and mode ``shift`` keeps its
10 ns period. The grade is a drop-in for siso_cluster 1.x. The function
and the latency at every port are the same cycle for cycle, as are the
outlines (lane 77.76 x 86.40 um, cluster 177.984 x 400.68 um), the pin
positions and order and the bump plan. The cluster's port budgets keep
their absolute values in mode ``func`` (input 400 ps, output 450 ps),
because the neighbours do not get faster with this clock. The
1.0 GHz grade stays as released and is called g10 below.

The grade's limits differ from g10's in the table below.

=====================================  ==============  ==============
Limit                                  g10             g12
=====================================  ==============  ==============
Period, mode func (ps)                 1000            833
Static drop, lane                      0.8%            0.8%
Static drop, top                       2.2%            2.2%
SRAM power, 64x28 / 64x64 (mW)         2.0 / 4.0       2.4 / 4.8
=====================================  ==============  ==============

2. Release 1.1 at 833 ps
========================

The release 1.1 layouts of both levels were timed at 833 ps with the
grade's sign-off constraints (record "Grade g12 timing plan: release 1.1
timed at 0.833 ns"). The same sessions at 1.0 ns give the sign-off's
figures of release 1.1. The table gives the failing setup endpoints at
SS by class, with the count and the worst deficit.

==========  ============================================  ========  ============
Level       Class                                         Failing   Worst (ps)
==========  ============================================  ========  ============
Lane        Branch-metric units                           210       155.1
Lane        Add-compare-select recursions                 181       144.0
Lane        LLR unit                                      74        149.0
Lane        SRAM read and write paths                     0         -
Lane        Window control                                0         -
Lane        Ports                                         0         -
Lane        Clock-gate enables from the reset register    2         8.9
Top         Parser to scaler                              54        139.5
Top         South input register to scaler                69        144.0
Top         Bus hops between stations                     0         -
Top         Ports                                         0         -
Top         Reset of the far stations' valid flags        8         91.9
==========  ============================================  ========  ============

Of 3,597 timed endpoints the lane fails 467 (TNS -45.2 ns), and of 4,565
the top fails 131 (TNS -10.8 ns). No path from or into an SRAM fails,
with the 64x28 bank's clock-to-output of 218 ps in its typical-only view
and the 10% derate on it. No bus hop
between stations fails either: the hop table of release 1.1 shows at
least 489 ps of setup slack on every hop at 1.0 ns, which leaves more
than 320 ps at 833 ps. The paths that the timing plan lists as bus hops
all end in a scaler's first register stage (``high_*_1``, ``low_*_1``),
like the parser's, so both are one class, the scaling products. Hold at
FF is unchanged at 833 ps (lane +12.1 ps, top +10.3 ps).

3. Add-compare-select loop
==========================

The state-metric recursion is the one loop that cannot be pipelined
without changing the trellis, so it bounds the grade. The RTL has no
normalisation stage, because the metrics wrap and are compared modulo
256 (specification, section 3.3). The loop runs from a metric register
through the start select, the comparison's difference, the select and
back. Its worst path in release 1.1 is in the backward recursion.

====================================  ==============  ==============
Worst loop path, SS, 833 ps           RVT/LVT         All SLVT
====================================  ==============  ==============
Data path, clock pin to D (ps)        921.4           625.2
Library setup time (ps)               24.5            14.7
Time available (ps)                   778.2           788.0
Slack (ps)                            -143.2          +162.8
====================================  ==============  ==============

The path has 18 logic cells. The first of them is a hold buffer that
the 1.0 GHz flow put on the launch register's output, and it takes
121.0 ps of the path (70.3 ps in SLVT). With the fastest cells that the
grade allows the loop fits 833 ps with 162.8 ps to spare, so the loop
does not bound the grade. The figure is for one path with its cells
swapped in the timer, without replacement or new parasitics.

4. Levers
=========

Each class takes the cheapest lever that the figures show to be enough,
in the order below.

1. Vt. LVT may go anywhere, SLVT only onto the paths that need it, up to
   28% of each level's cells as ``make slvt-share`` counts them. Both
   levels synthesize from RVT and LVT as in g10. The flow's setup repair
   then swaps cells on failing paths to SLVT. The loop figures of
   section 3 show that Vt alone recovers about 300 ps on an 18-level
   path, twice the worst deficit of any class.
2. Sizing and buffering. The repair sizes and buffers with SLVT
   available. The reset fan-out of the far stations (92 ps) is a long
   net that buffering repairs.
3. Placement. The failing lane classes sit in the logic columns east of
   the SRAMs, and no failing path starts or ends on a macro, so the
   macro column and the unit regions stay as in g10. The top's failing
   paths all lie in the south strip, whose fence stays as in g10.
4. Useful skew. It is not used. The port-skew limit and the port
   budgets hold the port registers at the mean arrival, and the failing
   classes lie between internal registers, where repair has the margin.
5. RTL restructuring that keeps every port cycle identical. It comes
   last, because it needs a grade-only copy of the unit outside the g10
   source folders, with the mutant and coverage bars on it. The
   candidates are the branch-metric subset deltas, the LLR's
   ``best_5`` compare tree and the scaling products. None is needed
   while Vt closes the classes.

5. Budgets
==========

The partition port budgets at 833 ps are derived in the budget
document, section 5, and the hop budgets in the bus plan, section 4.
Each lane keeps four spine cycles each way.

6. Build of both grades
=======================

One make variable selects the grade (``GRADE=g10``, the default, or
``GRADE=g12``). Grade g10 keeps release 1.1's names and folders, and
grade g12 has its own: designs ``siso_lane_g12`` and ``siso_cluster_g12``,
sign-off configurations with the grade's limits, constraints
``constraints/*_g12*.sdc``, flow settings in ``flow/siso_lane_g12`` and
``flow/siso_cluster_g12`` (each reads g10's and changes a few values), and
the build folder ``build/g12``. Each grade's flow reads the source list of
its design file, in the order of release 1.1, so a file added to
``rtl/lane`` does not enter the flow of either grade unless its design
names it. RTL that only g12 needs goes outside the g10 folders (for
instance ``rtl/lane_g12``), and every file that g10 reads stays as in
release 1.1.

The lane of grade g12 takes a fixed outline of 77.76 x 86.40 um. The g10
outline script derives the outline from the netlist's area, and a larger
g12 netlist would then change it.

7. Hold at the lane's port registers
====================================

The lane's tree clocks its port registers about 60 ps after the mean
arrival from which the port budgets count, so every input needs delay
for hold, as in grade g10. At 833 ps two of these paths could not take
it. The ``rst_n`` and ``in_valid`` port buffers also drive the output
gating (``output_live``) with little setup slack, and the flow's hold
repair judges a buffer by the driver's setup slack, so it left ``rst_q``
and ``in_valid_q`` open. Once they had drivers of their own, the setup
slack of the input paths themselves was too small, because g10's flow
gives the spine 60% of the period. Grade g12's flow gives it 52% (433 ps,
17 ps beyond the sign-off's 416.5 ps), and after the lane's post-CTS
repair every endpoint left below the hold margin with setup slack to
spare gets a buffer of its own and a second repair (runs, Lane runs of grade
g12).

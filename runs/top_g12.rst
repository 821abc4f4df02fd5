.. ===========================================================================
.. top_g12.rst
.. Top runs of grade g12
.. ===========================================================================

==========================
Top runs of grade g12
==========================

1. Trial t12 on the 1.1 lane views
==================================

Before the lane of grade g12 had views, the top of grade g12 was taken
through global route on the lane views of release 1.1, in a build folder
of its own (``make GRADE=g12 top-grt NUM_CORES=6
CLUSTER_BUILD=build/g12/trial_cluster TOP_LANE_VIEWS=...``, commit
ae80222). It shows what the spine needs at 833 ps, and its figures are
not the grade's, since the lane views are those of 1.0 GHz.

After global placement the worst path ran from ``scan_in[1]`` into lane
0, -871.6 ps, with a macro clock tree delay of -1134.4 ps in lane 0's
view. With ideal clocks the lanes' clock pins see no real transition,
and release 1.1's top shows the same at this stage (-704.9 ps), so the
figure says nothing about the layout. After the clock tree and after
global route the flow's repair gave:

.. code-block:: text

   final |  0 |  252 |  7 | 3 | 1 | +0.0% |  -4.788 | ... | g_lane[0].u_lane/scan_in[1]   (clock tree, setup)
   final |  1 | 2444 |  0 | +0.3% | 25.003 | ...        | high_q_1[1]/SI                (clock tree, hold)
   final |  2 |  205 | 24 | 2 | 6 | +0.0% |  -6.481 | ... | g_lane[0].u_lane/scan_in[1]   (global route, setup)
   final |  0 |  135 |  0 | +0.0% | 24.979 | ...        | g_lane[0].u_lane/scan_in[3]   (global route, hold)

Every class of the timing plan closed with Vt and sizing, the scaling
products and the far stations' reset included. One endpoint stayed
open: the path from the cluster's ``scan_in[1]`` port, with its fixed
400 ps budget, through a port buffer into lane 0's ``scan_in[1]``, where
the 1.1 view asks for the setup of a lane built for a 500 ps port budget.
The g12 lane is built against the grade's budgets, so the real run will
show whether the path closes on its views. The trial was not routed.

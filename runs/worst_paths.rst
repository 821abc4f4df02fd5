.. ===========================================================================
.. worst_paths.rst
.. Worst paths of the sign-off runs of both levels
.. ===========================================================================

=========================================
Worst paths of the sign-off runs
=========================================

The excerpts below are the start and end of the worst path of each
sign-off run in mode func: setup at SS and hold at FF, for lane run r10
and for run F with ECO, from the reports of the ``signoff`` command
(``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` of each run). The
top's runs time each lane through its Liberty view; flat timing across
both levels is in the record of run F's flat timing.

Lane run r10, setup at SS:

.. code-block:: text

   Startpoint: u_backward_bmu.level_metric_2[1][10]$_SDFF_PP1_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_backward_bmu.subset_deltas[5]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
                                -0.0362    1.2059   library setup time
                                           1.2059   data required time
   -------------------------------------------------------------------------------------
                                           1.2059   data required time
                                          -1.1941   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0119   slack (MET)

Lane run r10, hold at FF:

.. code-block:: text

   Startpoint: u_llr.points_1[73]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_forward_bmu.points[75]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
                                 0.0056    0.1629   library hold time
                                           0.1629   data required time
   -------------------------------------------------------------------------------------
                                           0.1629   data required time
                                          -0.1750   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0121   slack (MET)

Run F with ECO, setup at SS:

.. code-block:: text

   Startpoint: u_cfg_parser/scale[31]$_SDFFE_PN1P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_lane[3].u_scaler/high_i_1[10]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
                                -0.0366    1.5199   library setup time
                                           1.5199   data required time
   -------------------------------------------------------------------------------------
                                           1.5199   data required time
                                          -1.4950   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0249   slack (MET)

Run F with ECO, hold at FF:

.. code-block:: text

   Startpoint: g_lane[5].u_pair_in/out_data[15]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_lane[7].u_clip_station/out_llr[2]$_SDFF_PN1_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
                                 0.0001    0.3494   library hold time
                                           0.3494   data required time
   -------------------------------------------------------------------------------------
                                           0.3494   data required time
                                          -0.3647   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0152   slack (MET)


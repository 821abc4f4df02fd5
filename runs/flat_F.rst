.. ===========================================================================
.. flat_F.rst
.. Flat timing of run F with lane r10
.. ===========================================================================

=====================================
Flat timing of run F with lane r10
=====================================

``make flat-timing`` and ``make flat-timing-shift`` read the routed
netlists of both levels with the sign-off runs' parasitics (the top's
SPEF, and the lane's SPEF for each of the eight instances by instance
path), the sign-off constraints of the mode, and one corner a session:
SS for setup and FF for hold. The table gives the worst slack of each
class in ps. Every class was timed in both modes at both corners, and
every figure passed.

=======================  ============  ============  ============  ============
Class                    func, SS      func, FF      shift, SS     shift, FF
                         setup         hold          setup         hold
=======================  ============  ============  ============  ============
Whole cluster            +11.9         +12.1         +5242.5       +14.7       
Inside a lane            +11.9         +12.1         +9366.0       +17.9       
Inside the spine         +24.9         +14.7         +9024.9       +14.7       
Spine to lane            +108.5        +48.1         +5536.7       +48.1       
Lane to spine            +293.8        +56.7         +9293.8       +56.7       
From cluster inputs      +108.5        +43.2         +5536.7       +30.1       
To cluster outputs       +304.1        +36.1         +5242.5       +49.2       
=======================  ============  ============  ============  ============

The worst setup path at SS in mode func lies inside lane 2, in its
backward branch-metric unit, and is the lane's own worst path (lane run
r10: +11.9 ps alone). The worst hold path at FF in mode func is inside
lane 2 too, at +12.1 ps, the lane's own figure; with run E's top, flat
hold inside lane 0 had been +0.4 ps. The partition pins keep at least 48 ps of hold and
108 ps of setup on the spine side. The per-lane margins at the partition
pins are in the budgets document, section 4.

The worst setup path, mode func, SS (launch clock and the end of the
report):

.. code-block:: text

   Startpoint: g_lane[2].u_lane/u_backward_bmu.level_metric_2[1][10]$_SDFF_PP1_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_lane[2].u_lane/u_backward_bmu.subset_deltas[5]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
    Delay   Time   Description
   -------------------------------------------------------
      0.0    0.0   clock core_clk (rise edge)
      0.0    0.0   clock source latency
      7.2    7.2 ^ clk (in)
     24.1   31.3 ^ wire1186/Y (BUFx12f_ASAP7_75t_L)
     51.2   82.5 ^ wire1185/Y (BUFx10_ASAP7_75t_L)
     64.3  146.8 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_R)
     33.1  179.9 ^ clkbuf_1_0__f_clk/Y (BUFx24_ASAP7_75t_R)
     37.0  216.8 ^ lane_clock_root/Y (BUFx24_ASAP7_75t_R)
     81.7  298.5 ^ lane_clock_branch_0/Y (BUFx24_ASAP7_75t_R)
     55.6  354.1 ^ lane_clock_leaf_1/Y (BUFx24_ASAP7_75t_R)
     54.3  408.5 ^ g_lane[2].u_lane/clkbuf_0_clk/Y (BUFx24_ASAP7_75t_R)
     39.9  448.4 ^ g_lane[2].u_lane/clkbuf_1_1__f_clk/Y (BUFx24_ASAP7_75t_R)
     38.7  487.1 ^ g_lane[2].u_lane/u_gate_backward_bmu.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     48.8  535.9 ^ g_lane[2].u_lane/clkbuf_0_backward_bmu_clk/Y (BUFx24_ASAP7_75t_R)
     51.1  587.0 ^ g_lane[2].u_lane/clkbuf_3_7_0_backward_bmu_clk/Y (BUFx24_ASAP7_75t_R)
     36.1  623.1 ^ g_lane[2].u_lane/clkbuf_4_14__f_backward_bmu_clk/Y (BUFx24_ASAP7_75t_R)
   ...
     73.8 1578.1   clock reconvergence pessimism
    -36.2 1541.9   library setup time
          1541.9   data required time
   -------------------------------------------------------
          1541.9   data required time
          -1530.0   data arrival time
   -------------------------------------------------------
            11.9   slack (MET)

The worst hold path, mode func, FF (start and the end of the report):

.. code-block:: text

   Startpoint: g_lane[2].u_lane/u_llr.points_1[73]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_lane[2].u_lane/u_forward_bmu.points[75]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   ...
    -35.8  352.1   clock reconvergence pessimism
      5.6  357.7   library hold time
           357.7   data required time
   -------------------------------------------------------
           357.7   data required time
          -369.8   data arrival time
   -------------------------------------------------------
            12.1   slack (MET)

Not run: a typical corner, and any other mode than func and shift. The
SRAMs have typical views only, derated by 10% at both corners.

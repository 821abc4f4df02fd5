.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

===================
Implementation runs
===================

1. Table
========

The table below lists every run of the flow that decided something. WNS
and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 30 ps uncertainty, and hold is at the fast corner, all from
the flow's own timing unless the run record says otherwise. Clocks are
ideal before the clock tree. Overflow, DRC and hold are shown as a dash
where the stage had not been reached. Area is the standard-cell and
macro area of the stage, for the top without the lanes. Rows marked so
are runs of the sign-off command on that layout, with its own
extraction, and their DRC count is that of the kit's deck. Run C is the
clean rebuild of ``make signoff`` with its release runs. Runs r11 and G
were laid out from an empty build folder on a new machine. Run H is run
G's top laid out again on the lane views of commit 79e912a, with the
ECO of commit 98a51c9. Run 1.1 is the release build of version 1.1,
one ``make signoff`` from an empty build folder at commit 98a51c9. Run 1.1r lays
the same layouts again from an empty build folder on a new machine and
runs ``make signoff`` at commit 905663a.
Rows "1.1@833" time the release 1.1 layouts at grade g12's period in
an STA session, with no layout run. Runs named g1 and on are layouts of
grade g12.

=========  ============  ==========  ========  ========  =========  ========  ===  ==========  ==============
Run        Level         Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
=========  ============  ==========  ========  ========  =========  ========  ===  ==========  ==============
r1         siso_lane     floorplan   -23.9     n/a       -          -         -    3101        lane_r1_r4.rst
r2         siso_lane     placement   -71.5     -976      -          -         -    3163        lane_r1_r4.rst
r4         siso_lane     placement   -3.1      -3.3      -          -         -    3163        lane_r1_r4.rst
r5         siso_lane     clock tree  +0.2      0         +10.0      -         -    3163        lane_r5_r7.rst
r6         siso_lane     clock tree  +0.1      0         +10.0      -         -    3103        lane_r5_r7.rst
r7         siso_lane     placement   0.0       0         -          -         -    3103        lane_r5_r7.rst
r8         siso_lane     GDS         +6.2      0         +4.7       0         0    3436        lane_r8_r9.rst
r8 so      siso_lane     sign-off    +6.2      0         +4.9       0         0    3436        lane_r8_r9.rst
r9         siso_lane     GDS         +14.8     0         +10.6      0         0    3439        lane_r8_r9.rst
r9 so      siso_lane     sign-off    +14.8     0         +12.3      0         0    3439        lane_r8_r9.rst
t1         siso_cluster  placement   +39.1     0         -4.0       -         -    2182        top_t1.rst
tA         siso_cluster  placement   +4.0      0         -          0         -    2244        top_tA_tE.rst
tD so      siso_cluster  sign-off    +26.4     0         -9.6       0         0    n/a         top_tA_tE.rst
tE so      siso_cluster  sign-off    +34.9     0         +15.7      0         50   2812        top_tA_tE.rst
tE eco so  siso_cluster  sign-off    +28.6     0         +14.6      0         50   2813        top_eco.rst
r10        siso_lane     GDS         +11.9     0         +12.1      0         0    3394        lane_r10.rst
r10 so     siso_lane     sign-off    +11.9     0         +12.1      0         0    3394        lane_r10.rst
F0         siso_cluster  global rt.  +3.1      0         +23.0      0         -    n/a         top_F.rst
F          siso_cluster  GDS         +24.9     0         n/a        0         0    2702        top_F.rst
F eco so   siso_cluster  sign-off    +24.9     0         +15.2      0         0    2702        top_F.rst
C so       siso_lane     sign-off    +11.9     0         +12.1      0         0    3394        release.rst
C so       siso_cluster  sign-off    +24.9     0         +15.2      0         0    2702        release.rst
r11        siso_lane     GDS         +11.9     0         +8.5       0         0    3394        lane_r11.rst
r11 so     siso_lane     sign-off    +11.9     0         +12.1      0         0    3394        lane_r11.rst
G          siso_cluster  global rt.  +1.6      0         +14.6      0         -    2890        top_G.rst
G          siso_cluster  GDS         +3.2      0         +9.1       0         0    2890        top_G.rst
G eco1 so  siso_cluster  sign-off    -5.8      -10.7     +14.7      0         0    2785        top_G.rst
G eco2 so  siso_cluster  sign-off    +31.5     0         +14.7      0         0    2785        top_G.rst
H          siso_cluster  GDS         +24.0     0         +9.5       0         0    2906        top_H.rst
H eco so   siso_cluster  sign-off    +23.0     0         +10.3      0         0    2801        top_H.rst
1.1 so     siso_lane     sign-off    +11.9     0         +12.1      0         0    3394        release.rst
1.1 so     siso_cluster  sign-off    +23.0     0         +10.3      0         0    2801        release.rst
1.1r so    siso_lane     sign-off    +11.9     0         +12.1      0         0    3394        flat_release.rst
1.1r so    siso_cluster  sign-off    +23.0     0         +10.3      0         0    2801        flat_release.rst
1.1@833    siso_lane     STA         -155.1    -45162    +12.1      0         0    3394        g12_timing_plan.rst
1.1@833    siso_cluster  STA         -144.0    -10754    +10.3      0         0    2801        g12_timing_plan.rst
=========  ============  ==========  ========  ========  =========  ========  ===  ==========  ==============

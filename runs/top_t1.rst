.. ===========================================================================
.. top_t1.rst
.. Top run t1, first placement
.. ===========================================================================

===============================
Top run t1: first placement
===============================

The first synthesis of both levels gave 19,439 cells for the lane and
17,935 for the spine, so eight lanes make 173,447 cells and four would
make about 87,000. The number of lanes stays at 8, the nearer to the
planned 207,000.

The top was synthesized with the lane as a black box and placed with
abstracts written from the lane's placement database (one OpenROAD
session per corner). Flat synthesis merged the valid and reset registers
of all eight lanes' stations into one flop, which could not then sit at
each pair row, so the spine is synthesized hierarchically and placed flat.
The stock adder map left the scaler products 124 ps short, so the top
uses the lane's synthesis settings.

The die is 177.984 x 400.68 um. The spine is 20.304 um wide, derived from
402 vertical bus tracks at the worst cut above the south strip (8 lanes x
49 bits plus 10 scan and test bits), 25.4 usable tracks per um on M5 and
M7, and 25% for stations, the clock trunk and repeaters.

Placement met setup (+39.1 ps at SS, ideal clocks) and missed hold by
4.0 ps at FF before the tree. The picture showed about 9,200 spine cells
packed into the spine from the south strip to pair 1, exactly where all
bus tracks cross, while the strip held about 8,400 cells west of centre.
The next run fences the south-strip logic into the strip.

.. image:: siso_cluster_t1_place.png

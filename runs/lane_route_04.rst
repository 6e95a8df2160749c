Lane pins spread along the north and south edges
================================================

The lane's north and south pins sat in two clusters, 13 to 50 um and 90 to 120 um from
its west corner, where place_pins had put them next to the logic. At the top they brought
the wires of two lane edges into a short stretch of the channel between the lane rows,
which overflowed there. The floorplan now keeps the order that place_pins chooses and
spreads each edge's pins evenly from 2 um to 135.75 um, on the M5 tracks (0.880 um apart
on the north edge and 0.935 um on the south edge). The west pins go on M4 alone, because
the top's M6 tracks (0.064 um pitch) meet the 149.04 um step between the lane rows only
every fourth row position, and the router could not reach the M6 pins of lanes 0 and 2
without shorts.

The lane flow ran again from its floorplan with ``make lane-route lane-abstract``, with
the same netlist. Both changes were run, the spread alone first:

========================================  ============  ============  ============
Figure                                    Clustered     Spread        Spread, M4
========================================  ============  ============  ============
Setup worst slack, slow corner (flow)     +48.0 ps      +93.3 ps      +45.0 ps
Hold worst slack, fast corner (flow)      +11.3 ps      +11.1 ps      +11.0 ps
Hold worst slack, slow corner (flow)      +25.0 ps      +32.1 ps      +24.0 ps
Router violations                         0             0             0
Global route overflow                     0             3 edges       0
Design area                               10,772 um2    10,854 um2    10,803 um2
========================================  ============  ============  ============

The outline and the pins' edges stay as they were, so the top's floorplan takes the new
abstract with no other change. Sign-off was not run on the lane after this change, and the
lane's routed netlist was not proved equal to its RTL again.

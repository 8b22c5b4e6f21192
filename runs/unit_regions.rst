Units held in regions: placement trials
=======================================

The final layout of release 1.0 (commit d557ba4) leaves the placer to put the units. On its placed
DEF the transmit registers of ring A, ring B and LAN A lie 1.5 to 1.8 mm from their pins (medians),
the egress units of ring A, ring B and LAN A sit in the table column, 571 of ``u_ddt_ring``'s 1,969
flops sit in the control column, and the east reset stage releases flops from x 218 to 4,996 um.
These trials held the units in the regions of the floorplan through global placement, on the
netlist of the release and from its floorplan and grid (stage ``2_3_pdn``), to find a placement that
routes. Each was judged at placement and by a global route of the placed layout with the flow's
layer adjustments, and three were taken through the clock tree to the route stage.

How the units were held: every register carries its unit's name; each gate took the region of most
of the cells that it shares small nets with (five rounds labelled all but 22 to 78 of 115,000
cells), and each region was a group of the router's placement with its box. Global placement keeps
the cells of a group inside its box and the cells of no group outside every box (GPL-9040), and
its timing-driven mode puts the buffers that it adds into no group, so the regions were placed by
wire length and repaired afterwards. The release 1.0 placement routes with no warning from the
global router.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Regions
     - Result
   * - 1
     - Control column, four quarters (each port's ingress, egress and buffer), table column to the
       east halo with the crossbar channels of the west egresses and ring B and the cut-through
       path of ring A
     - Setup -0.90 ns after placement repair (egress ring A to a channel of the table column).
       Global route: the middle pair channel of the table column needs 1,453 nets through 664
       tracks; stopped
   * - 2
     - As 1, the west quarters reaching the table column's halo with their egress channels;
       estimates from the extraction rules
     - Setup -0.06 ns at placement. Global route: 3,288 nets across x = 3,067 um (inside the
       column) against 2,864 tracks; stopped. The region rule failed: the cut-through path of
       ring A crossed into the east region
   * - 3 to 5
     - Tables in their own halves of the column region, channels with their egresses, control
       column 200 um
     - Global route: 3,669 nets across the column's west edge against 2,859 tracks, then 2,138
       nets into the middle pair channel against 670
   * - 6, 7
     - As 5, with the column's pair channels kept free of cells (all but the capture rows)
     - 1,814 to 1,931 nets into the middle pair channel against 693 to 716 tracks: the repeaters
       of the nets that cross the column fill the capture rows
   * - 8
     - Quarters and table column only; channels free between them
     - 1,678 nets into the north pair channel against 674
   * - 9, 10
     - Quarters and control column only; tables and channels free in between (10 with the pair
       channels kept free)
     - Global route finished with warnings: 7,862 tracks over 115%, up to 155% at the middle
       channel's west end. Through the clock tree to the route stage: setup -4.47 ns after global
       route and -1.66 ns after its repair (table logic), 762 capacitance violations at the ways'
       read pins; stopped
   * - 11
     - None; timing-driven placement as in release 1.0 with the port registers held beside their
       pins
     - Global route clean. Port registers within 41 um of their pins, but the egress units of
       ring A, ring B and LAN A stay in the table column (medians x 3,675, 3,404 and 3,286 um) and
       the west stage releases 381 flops of ``u_egress_ring_a`` in the east region
   * - 12
     - Timing-driven; each port's ingress and egress in the band beside its pins, control units
       in the control column, all else free
     - Egress units in their bands, global route finished with 44 gcell edges over their free
       tracks. The buffer units drifted from their blocks (``u_buffer_ring_a`` median x 3,307 um)
       and their MBIST collars into the other half: the east stage released 18 flops in the west
   * - 13
     - As 12, with each buffer unit held round its block
     - Global route: 133 gcell edges over their free tracks, up to 162% at the column's west edge;
       the cut-through paths drifted to the far half (``u_pass_ring_a`` median x 5,632 um); stopped
   * - 14
     - As 12, with each ring's cut-through path and each buffer's MBIST collar in its port's band,
       the bands reaching 400 um past their blocks
     - Units in their bands and one load of the table stage out of reach. Global route: 177 gcell
       edges over their free tracks. Detailed routing converged (0 violations after 1,700 passes,
       against some 10 iterations otherwise), setup -0.11 ns on the extracted routed layout; the
       first ECO's routing left 79 shorts, which extraction refuses; stopped

Every trial that held the units in their bands or quarters concentrated the wires that cross the
table column into its pair channels, which open only at their ends (660 to 720 tracks each), or
across the column as a whole (some 2,860 tracks). With three table ways the column's channels are
each about 80 um clear, against the 272 um that the plan gave the two-way column, and the tables'
logic cannot sit inside it. Release 1.0's placement keeps these crossings within the column's
tracks because the placer puts the egress units and the crossbar channels' words near the column.

Trial 15 then held the control units alone, in the control column, on top of trial 11: the
global route stayed clean, the MBIST controller and the control sequencer stayed in their column
and no table flop entered it, and the loads out of reach fell from 371 to 190, all of them egress
and port logic of the B ports and ring A.

Outcome: the layout of release 1.1 keeps the timing-driven placement of release 1.0, holds the
port registers beside their pins (trial 11) and the control units in their column (trial 15).
The egress units and the reach of their reset stages stay open, listed in the floorplan check's
misses; a floorplan that gives the column more crossing room, or a pipeline stage on the channels
to the far egress, is the way to close them.

Grid current density and held port buffers
==========================================

The first drop analysis left Metal1 rails over their current-density limit near the centre tap
and the west end: 0.979 mA/um at 1.25 times the workload against 0.70 allowed, with 154
segments over (``checks.rst``). This record follows the fix from the drop analysis's current
files to the layout of commit fc2d034.

Cause
-----

TopMetal1 runs north-south, so the current along the strip flows in the Metal5 straps and the
Metal1 rails side by side, and divides by conductance. With 31 straps of 1.9 um a net, Metal5
conducted about as much as a net's 184.5 rails. West of the west tap, every rail at x = 430 um
carried about 0.1 mA, and some rails beside the SRAM channels up to 0.34 mA, while the two Metal5
straps there carried 0.3 mA each. The grid's Metal5 had been sized for drop alone, which is
0.53%, far inside its limit, and the rails had been left out of that estimate.

Three grids were taken to the routed layout at THREADS=4 from the same netlist, with the drop
analysis of the sign-off command and the project's current-density check on each:

=========================  ========  =========  ==========  ===========  ==========
Grid                       GRT WNS   Final WNS  Final hold  Worst rail   Rows over
=========================  ========  =========  ==========  ===========  ==========
Before: 1.9 um, 12 rows    -1.907    +0.058     +0.096      0.979 mA/um  154
A: 6.0 um, 12 rows         -2.704    -0.076     +0.103      not run
B: 3.0 um, 6 rows          -3.655    +0.027     +0.102      0.714 mA/um  4
C: B and held port buffers -0.062    +0.037     +0.089      0.594 mA/um  0
=========================  ========  =========  ==========  ===========  ==========

Grid A, with wide straps at the old pitch, lost setup at global route and was not analysed. Grid
B took the worst rail from 0.979 to 0.714 mA/um. Its four remaining rows lay on the top three
rows east of the centre tap, between x = 2825 and 2900 um. There, 0.23 to 0.25 mA ran along each
rail from the tap to a cluster of ring B's transmit port buffers: the placer had pulled them to
the centre with their registers, 2 mm from their pins, and the cluster drew 1.25 mW from a few
rows. Grid C holds every port buffer (705) beside its pin through global placement, so the long
wires are repeated along the way. Global route then read -0.062 ns, against -3.655 ns for B.

Grid C's current-density check (drop 0.40% on VDD and 0.33% on VSS at 212 mW):

::

    EM: VDD Metal1    rail       433796 rows  worst  0.572 of  0.700 mA/um   81.7%  0 over
    EM: VSS Metal1    rail       419484 rows  worst  0.594 of  0.700 mA/um   84.9%  0 over
    EM: VSS Metal5    strap       18380 rows  worst  0.301 of  1.400 mA/um   21.5%  0 over
    EM: VSS TopVia1   via array   10669 rows  worst  0.089 of  0.980 mA/cut   9.0%  0 over
    EM: VSS Metal1    cell pin   452021 rows  worst  0.860 of  0.700 mA/um  122.9%  not judged

The check now judges grid wires and vias only. Rows on a standard cell's own supply pin are
printed but not counted: the solver joins every shape of such a pin at one node of the cell, so
those rows carry rail current that leaves the rail at one finger and returns at another, while
in the layout it stays in the rail, whose rows on either side of the cell are judged. The bad
inputs under ``tests/cases/em`` still fail as before.

Committed grid
--------------

The grid script now sizes Metal5 from both conditions (see the specification, Power grid): three
times the rails' conductance needs 185.8 um a net, against 54.5 um for drop, so 61 straps of
3.1 um every six rows. At THREADS=8 from commit fc2d034:

::

    Power grid: Metal5 54.5 um per rail for drop, 185.8 um for the rails, 61.0 straps of 3.1 um at 22.68 um
    Power grid: 4372 TopVia1 arrays dropped beside a larger one of their net, 15750 left
    Port buffers: 705 of 705 held beside their pins

=========  ========  ========  ========  =============================================
Stage      WNS (ns)  TNS (ns)  Hold      Notes
=========  ========  ========  ========  =============================================
place      +0.314    0.000
cts        +0.021    0.000     +0.050
grt        -0.000    -0.000    -0.041    edges over adjusted capacity all have free tracks
final      -0.002    -0.002    +0.084    no router marker; area 5,330,418 um2, 68%
sign-off   +0.033              +0.063    ``--only slack,electrical,clocks``, all pass
=========  ========  ========  ========  =============================================

The flow's last miss is a recovery check into ``u_ingress_ring_b.ready_q`` from the core reset
synchronizer, 2 ps on the flow's own extraction; sign-off's slack check, with its own
extraction, passes every mode and corner with +0.033 ns setup (func and mbist, slow) and
+0.063 ns hold (fast). Metal5 now takes 27% of its tracks for the grid, against 8% before,
and the global router's congestion report lists 6,208 tiles against 3,243 before. It finds
7,226 gcell edges over their adjusted capacity, all with free tracks, and detailed routing ends
with no marker.

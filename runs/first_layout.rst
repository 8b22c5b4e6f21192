First layout from clock tree to GDS
===================================

This run took the first placement of the full RTL with three table ways (22 SRAMs, 32,228
registers) through the clock tree, routing, the timing ECO and the final stage to GDS and the
hand-off views. Placement ended at -0.162 ns of setup slack with ideal clocks, 66%
utilization. Setup is timed at the slow corner and hold at the slow and fast ones, with 5%
derates and the functional constraints. Hold repair aims 50 ps past sign-off, and 100 ps at
the SRAM pins.

Clock tree
----------

The core clock's tree has 32,113 sinks, 13 to 18 levels and every leaf at a fanout of 8 or
less. The tree builder spent skew on timing up to the 300 ps bound:

::

    [INFO CTS-0901]  Latency 1797.7 - 2152.2 ps, skew 354.5 ps, largest slew at a register 118.2 ps, wire 1168713 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 1093.4 ps before its last register. Reports count that as skew; it passes -max_skew.

Most of that skew went the way the SRAM reads need it. Every SRAM is clocked 100 to 260 ps
before the flops that capture its read data, which widens the read path's 0.25 ns margin and
eases hold into the SRAM:

::

    Clock tree: u_buffer_lan_a.g_sram[3].u_sram.u_macro          clock 1.888 ns, its 64 capture flops 2.151 ns
    Clock tree: u_ddt_ring.g_way[1].u_sram.u_macro               clock 2.024 ns, its 64 capture flops 2.130 ns

The registers on the ring and LAN ports lie within 107 ps of the mean clock arrival. After
setup and hold repair the stage met setup with 4 ps to spare. Hold repair added 1,462 cells,
most of them in front of SRAM inputs.

Routing
-------

Global routing found no overflow. 4,203 gcell edges used more than their adjusted capacity,
all within their tracks. Setup read -0.216 ns on the global routes, and 38 diodes went in
before detailed routing. Detailed routing took 62 s on 8 threads and left every signal net
clean. What it left are 5,767 markers on the power grid, none on a signal:

::

    5765 violation type: Cut Spacing
       2 violation type: Cut Short
    5767 on Layer TopVia1

The Metal5 straps stand half their width off the rails they should be centred on, so the
rails' via stacks to TopMetal1 and the straps' own TopVia1 arrays meet at 0.31 um, under the
0.42 um spacing (a VDD strap spans y 31.72 to 34.02 um, its rail is at 34.02 um). The fix
belongs in the power grid script and was not made in this run.

ECO and final timing
--------------------

Extracted, the routed layout read -0.706 ns of setup and -0.017 ns of hold. The ECO resized
56 cells, added 736 hold cells and routed 290 nets again. The final layout missed setup by
65 ps on ten endpoints, all in the table: the LAN table's way choice from its set register,
and way 2's read data, which runs round the SRAMs of ways 0 and 1.

A first ECO left one slew miss (0.73 ns against the SRAM data pin's 0.6 ns) where a hold
buffer drove a long wire. A second repair of limits after the hold repair cleared it, and
the figures below are from that second ECO.

=============  =========  ========  =========  ========  =======  ============
Stage          WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC      area (um2)
=============  =========  ========  =========  ========  =======  ============
placement      -0.162     -0.277    -0.633                        5,167,333
clock tree     +0.004     0.000     +0.050                        5,296,113
global route   -0.216     -2.030    -0.023     0                  5,321,849
detail route   -0.706               -0.017     0         5,767
final          -0.065     -0.333    +0.079     0         5,767    5,327,815
=============  =========  ========  =========  ========  =======  ============

The clock-tree hold figure counts the repair's margins; the others are as sign-off counts
them. The detail-route row is on extracted wires, before the ECO.

The SRAM read path met setup at the clock tree stage (+0.028 ns worst, slow corner), and
hold into the SRAM pins had 0.100 ns left at the fast corner there and 0.113 ns on the final
layout. The worst clock-pin slew on the final layout is 152 ps at the slow corner, at a
clock gate, against the sign-off limit of 150 ps at typical.

What failed or went unchecked
-----------------------------

- The grid's TopVia1 spacing, above.
- The platform's Liberty of the table SRAM gives its read data a capacitance limit of
  6.4e-14, in farads where the library counts in picofarads, so every DOUT pin reports a
  false miss (384 of them). Sign-off mends the unit in its own copy; the flow's repair
  chases them in vain.
- The sign-off command was not run on this layout.

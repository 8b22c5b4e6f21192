Trial synthesis and the table ways
==================================

The first synthesis of the whole RTL, with the duplicate-discard tables stood in by an empty
module of the same ports, gave 142,150 cells, 29,987 of them registers, at the slow corner with
registers kept as the sign-off checks need. That was far above the planned 100,000 cells and
near the 150,000 that one level can hold here. The read crossbar's ten reader FIFOs, the
buffers' descriptors and the receive slices' frame stores held most of it, each built from
flip-flops with an enable multiplexer on every bit.

The fix was made in the RTL. Wide register banks now load through clock gates with the test
enable on ``scan_en``, each reader FIFO is sized by the buffer that feeds it, and the receive
slices hold only as many frames as the table's answer time allows. The same synthesis of the
complete RTL then gave these counts, one run for each number of table ways:

==========  =======  =========  ================  ===============================
Table ways  Cells    Registers  Area (um2)        Worst slack before layout (ns)
==========  =======  =========  ================  ===============================
2           115,486  32,084     4,321,777         -1.69
3           115,703  32,228     4,515,800         -1.63
4           116,783  32,372     4,716,016         -1.71
==========  =======  =========  ================  ===============================

The area includes the SRAMs. Slack is by ideal clocks and fan-out wires, before any repair.
A way adds one SRAM and about 200 to 1,100 cells of compare logic, so the cell count hardly
depends on it. Two ways come nearest the planned 100,000 cells, so ``TABLE_WAYS`` is 2 and the
block has 20 SRAMs. Each table then holds 512 entries, and the ring size that it serves follows
from that (see the specification, section on table capacity). With two ways each table's SRAMs
face one shared channel, so no way's read data has to run round another SRAM.

The remaining 15% over the plan is counted as it stands. Nothing was added or cut to reach a
number.

.. ----------------------------------------------------------------------------
.. sram_margin.rst
.. SRAM port slack with corner-scaled macro timing
.. ----------------------------------------------------------------------------

=====================================
SRAM margin with corner-scaled timing
=====================================

1 Run
=====

The seven SRAM macros have a typical view only (TT, 1.8 V, 25 C), which
sign-off derates by 1.10 late and 0.90 early at the ss and ff corners of the
standard cells. This run scales the macros instead by how much the kit's own
cells slow down or speed up at those corners, and times every macro port on
the layout of release 1.1 (commit 3864228) with its extracted wires (maximum
RC at ss, minimum RC at ff), in all three modes. On this layout
``flow/sram_groups.tcl`` holds the registers of each SRAM port in placement
regions beside the port's pins. The layout was built from a clean stage
chain, and the run was started with::

   make THREADS=4 sram-margin

The command runs ``scripts/sram_scale.py`` and then ``flow/sram_margin.tcl``
once per corner on 4 threads. Each run holds the three modes of one corner
only, so the macro derates, which belong to the modes, serve that corner
alone. The results are in ``build/flow/reports/sram_margin.tsv``, one row per
mode, corner, timing, instance and pin group, with the worst path's start,
end, slack and the distance between its end pins. The figures in this record
are estimates that rest on the typical-only SRAM model.

2 Corner ratios
===============

Each typical point (input slew, load) of the cell_rise and cell_fall tables
of three kit cells was looked up in the same table at ss (100 C, 1.60 V) and
ff (-40 C, 1.95 V) by bilinear interpolation, because the corners' tables have
different indices, and the ratio of the delays taken. The ratios of each arc
over its 49 points are listed below.

=========== ====== ========= ========== ========== ========== ========== ========== ==========
Cell        Arc    Table     ss/tt mean ss/tt min  ss/tt max  ff/tt mean ff/tt min  ff/tt max
=========== ====== ========= ========== ========== ========== ========== ========== ==========
dfxtp_1     CLK-Q  cell_rise 1.918      1.683      2.101      0.625      0.446      0.722
dfxtp_1     CLK-Q  cell_fall 1.910      1.819      2.041      0.616      0.434      0.682
buf_4       A-X    cell_rise 1.784      1.608      2.443      0.599      0.078      0.741
buf_4       A-X    cell_fall 1.616      1.392      1.842      0.728      0.651      0.805
clkbuf_16   A-X    cell_rise 1.681      1.524      2.128      0.645      0.288      0.762
clkbuf_16   A-X    cell_fall 1.556      1.365      1.767      0.741      0.678      0.784
=========== ====== ========= ========== ========== ========== ========== ========== ==========

The mean ss ratio is 1.56 to 1.92. The flip-flop reaches 2.10 at the
smallest slew and load, and the buffers go beyond that only at 1.5 ns input
slew. The smallest ff ratio, 0.078, is buf_4 rising at 1.5 ns input slew and
the smallest load, where the fast cell's output follows the slow input ramp
within 0.02 ns.

The factors applied to the macros are listed below. The late factor of a
corner is its largest ratio, the early factor its least. Late timing bounds
setup, and a larger factor lengthens the clock-to-output delay and the setup
time, so the largest ratio is the pessimistic choice for setup at ss. Early
timing bounds hold, and a smaller factor shortens the clock-to-output delay
and brings the negative hold time toward zero, so the least ratio is the
pessimistic choice for hold at ff. The factors over the points within the
SRAM view's own index range (slew to 0.04 ns, load to 0.0276 pF) are given for
comparison.

====== ========== =========== ========================== ===========================
Corner Late       Early       Late, SRAM range (unused)  Early, SRAM range (unused)
====== ========== =========== ========================== ===========================
ss     2.443      1.365       2.101                      1.724
ff     0.805      0.078       0.697                      0.615
====== ========== =========== ========================== ===========================

The kit's older macro sram_1rw1r_32_256_8 has SS and FF views at 1.8 V and
25 C, whose clock-to-output is 1.10 and 0.90 times the typical. These cover
process alone, which is what the sign-off derate matches, while the factors
above also hold the corners' voltage and temperature.

3 Scaled timing
===============

In every mode the factor replaces the sign-off derate on the SRAM library
cells, for the late and the early side, on the quantities listed below.

============= ============================================ ==================
Derate        Arcs                                         Typical value (ns)
============= ============================================ ==================
-cell_delay   clk0 to dout0, clk1 to dout1 (falling edge)  0.339 to 0.529
-cell_check   setup of addr, din, csb, web, wmask          0.103
-cell_check   hold of addr, din, csb, web, wmask           -0.056
============= ============================================ ==================

The output slews, pin capacitances, minimum period and minimum pulse width
keep their typical values. The sign-off derate scales the delays only. For a
negative hold time the timer moves the check toward zero by the factor's
distance from 1, whichever way the factor points, so hold became -0.036 ns at
ss (factor 1.365) and -0.004 ns at ff (factor 0.078). Setup became 0.252 ns
at ss and 0.083 ns at ff.

wmask0 of every macro is tied high, and dout0 of u_cmd_ram, u_dump_ram and
u_rlog_ram is not connected, so these have no paths. The tables below give
each port's worst slack over the three modes in ns. The sign-off columns carry
the derate of the constraints (1.10 late, 0.90 early), the scaled columns the
factors of section 2. Register and distance (Dist., in um between the path's
end pins) belong to the worst path at ss for setup and at ff for hold. Where
func and capture mode give the same slack, func is named.

4 Read paths
============

The wrapper registers read data at the rising edge after the macro's
falling-edge output, so a read path has half a clock period. The worst setup
path from the read data of each port is listed below.

=========== ==== ======= ======================== ===== ========= ========= ========= =========
Instance    Port Mode    Register                 Dist. ss 1.10   ss scaled ff 1.10   ff scaled
=========== ==== ======= ======================== ===== ========= ========= ========= =========
u_code_ram0 0    func    u_code_ram0.rdata0_q[25] 114   +3.835    +3.259    +5.104    +5.230
u_code_ram0 1    func    u_code_ram0.rdata1_q[14] 76    +3.648    +3.122    +4.844    +4.959
u_code_ram1 0    func    u_code_ram1.rdata0_q[9]  138   +3.919    +3.327    +5.173    +5.302
u_code_ram1 1    func    u_code_ram1.rdata1_q[1]  67    +3.726    +3.087    +4.805    +4.941
u_code_ram2 0    func    u_code_ram2.rdata0_q[22] 124   +3.990    +3.413    +5.170    +5.295
u_code_ram2 1    func    u_code_ram2.rdata1_q[23] 98    +3.517    +2.893    +4.745    +4.877
u_code_ram3 0    func    u_code_ram3.rdata0_q[1]  131   +3.994    +3.411    +5.162    +5.287
u_code_ram3 1    func    u_code_ram3.rdata1_q[16] 78    +3.718    +3.192    +4.873    +4.990
u_cmd_ram   1    func    u_cmd_ram.rdata1_q[10]   90    +3.785    +3.255    +4.889    +5.005
u_dump_ram  1    capture u_dump_ram.rdata1_q[30]  79    +17.141   +16.656   +18.231   +18.336
u_rlog_ram  1    capture u_rlog_ram.rdata1_q[0]   98    +16.672   +16.205   +18.040   +18.142
=========== ==== ======= ======================== ===== ========= ========= ========= =========

Hold from the read data is met by 6.18 ns or more at both corners, because
the data leaves the macro half a period after the capturing edge.

5 Write and address paths
=========================

The worst setup path into the inputs of each port (write on port 0, address
and select on port 1) is listed below.

=========== ==== ===== ======= ============================== ===== ========= ========= ========= =========
Instance    Port Pins  Mode    Register                       Dist. ss 1.10   ss scaled ff 1.10   ff scaled
=========== ==== ===== ======= ============================== ===== ========= ========= ========= =========
u_code_ram0 0    csb0  func    u_rx.u_fetch.memory_q[0]       388   +6.404    +6.256    +10.554   +10.574
u_code_ram0 1    addr1 func    u_tx.u_fetch.code_addr_q[8]    49    +10.068   +9.920    +11.198   +11.218
u_code_ram1 0    csb0  func    u_rx.u_fetch.memory_q[0]       450   +6.983    +6.834    +10.763   +10.783
u_code_ram1 1    addr1 func    u_tx.u_fetch.code_addr_q[15]   162   +10.364   +10.216   +11.311   +11.331
u_code_ram2 0    csb0  func    u_rx.u_write.code_q            2,012 +5.188    +5.040    +10.173   +10.193
u_code_ram2 1    addr1 func    u_tx.u_fetch.code_addr_q[22]   179   +10.341   +10.192   +11.294   +11.314
u_code_ram3 0    csb0  func    u_rx.u_write.code_q            2,074 +5.340    +5.192    +10.207   +10.227
u_code_ram3 1    addr1 func    u_tx.u_fetch.code_addr_q[35]   60    +10.376   +10.228   +11.302   +11.322
u_cmd_ram   0    csb0  capture u_ring.flit_entry_q[34]        1,174 +19.767   +19.619   +33.279   +33.299
u_cmd_ram   1    addr1 func    u_tx.u_fetch.command_addr_q[8] 721   +10.128   +9.979    +11.207   +11.227
u_dump_ram  0    addr0 func    u_rx.u_writer.port_addr_q[0]   147   +11.024   +10.875   +12.034   +12.054
u_dump_ram  1    csb1  capture u_ring.flit_entry_q[48]        125   +33.942   +33.793   +37.444   +37.464
u_rlog_ram  0    din0  func    u_rx.u_range.log_data_q[23]    316   +11.114   +10.965   +12.061   +12.081
u_rlog_ram  1    csb1  capture u_ring.flit_entry_q[48]        950   +33.836   +33.688   +37.404   +37.424
=========== ==== ===== ======= ============================== ===== ========= ========= ========= =========

The worst hold path into the inputs of each port is listed below. All are
func-mode paths, and capture mode gives the same figures.

=========== ==== ===== ============================== ===== ========= ========= ========= =========
Instance    Port Pins  Register                       Dist. ss 0.90   ss scaled ff 0.90   ff scaled
=========== ==== ===== ============================== ===== ========= ========= ========= =========
u_code_ram0 0    din0  u_rx.u_write.data_q[17]        482   +0.750    +0.730    +0.231    +0.180
u_code_ram0 1    addr1 u_tx.u_fetch.code_addr_q[4]    140   +0.799    +0.778    +0.243    +0.191
u_code_ram1 0    din0  u_rx.u_write.data_q[10]        54    +0.832    +0.812    +0.270    +0.218
u_code_ram1 1    addr1 u_tx.u_fetch.code_addr_q[17]   61    +0.589    +0.568    +0.176    +0.125
u_code_ram2 0    din0  u_rx.u_write.data_q[18]        178   +1.026    +1.005    +0.335    +0.284
u_code_ram2 1    addr1 u_tx.u_fetch.code_addr_q[23]   134   +0.615    +0.594    +0.183    +0.131
u_code_ram3 0    din0  u_rx.u_write.data_q[31]        413   +1.180    +1.159    +0.391    +0.339
u_code_ram3 1    addr1 u_tx.u_fetch.code_addr_q[29]   8     +0.508    +0.488    +0.159    +0.108
u_cmd_ram   0    din0  u_ring.flit_entry_q[2]         52    +0.633    +0.613    +0.206    +0.155
u_cmd_ram   1    addr1 u_tx.u_fetch.command_addr_q[1] 38    +0.663    +0.643    +0.218    +0.166
u_dump_ram  0    addr0 u_rx.u_writer.port_addr_q[1]   15    +0.688    +0.668    +0.232    +0.180
u_dump_ram  1    addr1 u_ring.flit_entry_q[34]        424   +1.312    +1.292    +0.438    +0.387
u_rlog_ram  0    addr0 u_rx.u_range.log_addr_q[7]     11    +0.661    +0.640    +0.188    +0.136
u_rlog_ram  1    addr1 u_ring.flit_entry_q[37]        646   +0.974    +0.954    +0.311    +0.259
=========== ==== ===== ============================== ===== ========= ========= ========= =========

6 Port registers beside their pins
==================================

Release 1.0 (commit 379d272) had no placement regions for the port
registers. The table below compares, for every instance and port, the
worst read path and the worst setup path into the inputs on release 1.0 and
on release 1.1, each with its distance (um) and ss scaled setup slack (ns).

=========== ==== ======= ======= ======= ======= ======= ======= ======= =======
Instance    Port Read distance   Read slack      Input distance  Input slack
----------- ---- --------------- --------------- --------------- ---------------
\           \    1.0     1.1     1.0     1.1     1.0     1.1     1.0     1.1
=========== ==== ======= ======= ======= ======= ======= ======= ======= =======
u_code_ram0 0    1,064   114     +2.230  +3.259  416     388     +7.551  +6.256
u_code_ram0 1    859     76      +2.196  +3.122  667     49      +9.734  +9.920
u_code_ram1 0    338     138     +3.242  +3.327  521     450     +7.570  +6.834
u_code_ram1 1    354     67      +3.143  +3.087  116     162     +10.066 +10.216
u_code_ram2 0    313     124     +3.320  +3.413  1,961   2,012   +5.737  +5.040
u_code_ram2 1    170     98      +3.223  +2.893  129     179     +10.008 +10.192
u_code_ram3 0    624     131     +3.128  +3.411  1,965   2,074   +5.704  +5.192
u_code_ram3 1    856     78      +2.345  +3.192  1,457   60      +7.358  +10.228
u_cmd_ram   0    n/a     n/a     n/a     n/a     754     1,174   +20.542 +19.619
u_cmd_ram   1    147     90      +3.186  +3.255  938     721     +8.776  +9.979
u_dump_ram  0    n/a     n/a     n/a     n/a     1,588   147     +8.901  +10.875
u_dump_ram  1    944     79      +16.057 +16.656 737     125     +33.576 +33.793
u_rlog_ram  0    n/a     n/a     n/a     n/a     963     316     +9.981  +10.965
u_rlog_ram  1    1,614   98      +14.730 +16.205 1,561   950     +33.445 +33.688
=========== ==== ======= ======= ======= ======= ======= ======= ======= =======

Every read register now stands within 138 um of its pin, against up to
1,614 um on release 1.0, and the worst read slack rose from 2.196 ns to
2.893 ns. Port 1 of u_code_ram1 and of u_code_ram2 lost 0.06 ns and 0.33 ns
although their registers moved closer. On the worse of the two the wire
costs 0.618 ns and the macro's clock arrives 0.852 ns after the register's
(section 7), so the clock tree now sets the read margin more than placement
does. The registers of the transmit fetch (port 1 of the code memories) are
held within 179 um of their pins, and those of the dump and range-log
writers within 328 um.

Some registers cannot be held beside one port. The receive write address
and data registers (u_rx.u_write.address_q and data_q) feed all four code
memories, so they share one region along the memories' south faces. The
worst din0 path of a code memory therefore still runs 712 um to 2,070 um
(554 um to 1,762 um on release 1.0), with +7.588 ns or more at ss.

Registers that also feed more than eight other registers stay with their
logic. These are the ring's flit register (u_ring.flit_entry_q) and the
channel bits of the command address (u_tx.u_fetch.command_addr_q[8:5]),
which also select the read pointer to advance. Registers more than two cells
from the pin stay with their logic as well, such as the command buffer's
pointer compare ahead of csb0 and web0 of u_cmd_ram. The data shows that the
command port's inputs stay long. At ss every worst setup path into port 0
of u_cmd_ram starts at the flit register, 1,164 um to 1,396 um away (744 um
to 1,032 um before), and the worst hold path into csb0 starts at
u_ring.u_command.hold_q[0], 930 um away. On port 1, command_addr_q[8] is
721 um from addr1, while command_en_q (116 um) and the low address bits
(command_addr_q[1] at 38 um) are held. The flit register also reaches
addr1 of u_rlog_ram from 1,278 um (469 um before). These ring_clk paths
keep +19.6 ns or more at ss.

The select registers of the receive side, u_rx.u_write.code_q and
u_rx.u_fetch.memory_q, serve all four code memories and reach their csb0
pins through about a dozen cells, so they are not held either. Where one of
them starts the worst setup path into the same pin in both releases, the
path length changed by less than 90 um. The worst input slack of a code
memory fell from +5.704 ns to +5.040 ns (csb0 of u_code_ram2 from code_q,
2,012 um). On that path code_q receives its clock 0.584 ns after the
macro's clock pin, against 0.206 ns on release 1.0, which accounts for
0.38 ns of the 0.70 ns lost.

7 Result
========

No SRAM path fails under the scaling, in any mode or at either corner. The
make target reported::

   sram-margin: 0 of 636 scaled port checks negative, see build/flow/reports/sram_margin.tsv

The read paths have the least setup margin. The worst, dout1[23] of
u_code_ram2 into rdata1_q[23] at ss, launches on the falling edge of tx_clk.
The macro's clock pin sees its edge 0.852 ns after the capturing register,
the scaled clock-to-output is 1.135 ns, and two cells (buf_1, a22o_1) carry
the data 98 um to the register in 0.618 ns. Lines from the report::

   3.602    9.711   clock network delay (propagated)
   1.135   10.846 v u_code_ram2.u_macro/dout1[23] (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.412   11.464 v _34849_/X (sky130_fd_sc_hd__a22o_1)
   2.750   14.968   clock network delay (propagated)
  -0.453   14.357   library setup time
            2.893   slack (MET)

Extrapolated from its slack under the two derates, this path fails only at a
factor of about 8.7 on the typical clock-to-output of 0.465 ns, three and a
half times the largest measured ratio. The worst read path of every other
port, extrapolated the same way, fails at 8.9 or more. Every read path of the
run ends 10 um to 138 um from its pin, and the worst setup path of each read
port 67 um to 138 um, so the read registers stand next to the read pins as
the specification places them.

Write and address paths keep 5.0 ns or more at ss, so the setup time of the
macro can grow to about 5.3 ns before one fails. The least hold margin is
0.108 ns at ff, from u_tx.u_fetch.code_addr_q[29] straight into addr1[2] of
u_code_ram3 with no cell between (8 um), where the macro's clock pin is
0.134 ns later than the register's. It holds while the macro's hold time at
ff stays below about +0.10 ns. Most input hold margins fell, as the held
registers have less wire ahead of the pins, and the least fell from the
0.136 ns of release 1.0.

8 Not checked
=============

The figures rest on the typical-only SRAM model and a ratio measured on
standard cells, and are estimates. The SRAM's minimum period (1.956 ns) and
pulse width (0.978 ns) were not timed with the factor. Scaled by hand by
2.443 they become 4.78 ns and 2.39 ns, against a tx_clk period of 12.218 ns.
Output slews of the macros keep their typical values, so the slew of dout at
ss is optimistic. The port budgets of the constraints take the mean clock
arrival of one corner in these runs, against both corners in sign-off, which
moves only port paths and none of the SRAM paths. The failing factors of
section 7 are extrapolated from the worst path of each port, and no stepped
factor was run on this layout.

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
the final layout of commit adc0485 with its extracted wires (maximum RC at ss,
minimum RC at ff), in all three modes. The run was started with::

   make THREADS=4 sram-margin

The command runs ``scripts/sram_scale.py`` and then ``flow/sram_margin.tcl``
once per corner, in about 75 s on 4 threads. Each run holds the three modes
of one corner only, so the macro derates, which belong to the modes, serve
that corner alone. The results are in
``build/flow/reports/sram_margin.tsv``, one row per mode, corner, timing,
instance and pin group, with the worst path's start, end, slack and the
distance between its end pins. The figures in this record are estimates
that rest on the typical-only SRAM model.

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
u_code_ram0 0    func    u_code_ram0.rdata0_q[25] 1,064 +2.805    +2.230    +4.752    +4.876
u_code_ram0 1    func    u_code_ram0.rdata1_q[23] 859   +2.737    +2.196    +4.541    +4.660
u_code_ram1 0    func    u_code_ram1.rdata0_q[9]  338   +3.845    +3.242    +5.099    +5.228
u_code_ram1 1    func    u_code_ram1.rdata1_q[1]  354   +3.704    +3.143    +4.817    +4.947
u_code_ram2 0    func    u_code_ram2.rdata0_q[12] 313   +3.925    +3.320    +5.135    +5.265
u_code_ram2 1    func    u_code_ram2.rdata1_q[27] 170   +3.791    +3.223    +4.871    +4.994
u_code_ram3 0    func    u_code_ram3.rdata0_q[24] 624   +3.671    +3.128    +5.070    +5.189
u_code_ram3 1    func    u_code_ram3.rdata1_q[31] 856   +2.896    +2.345    +4.594    +4.714
u_cmd_ram   1    func    u_cmd_ram.rdata1_q[0]    147   +3.749    +3.186    +4.850    +4.973
u_dump_ram  1    capture u_dump_ram.rdata1_q[4]   944   +16.583   +16.057   +17.994   +18.113
u_rlog_ram  1    capture u_rlog_ram.rdata1_q[7]   1,614 +15.230   +14.730   +17.567   +17.672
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
u_code_ram0 0    csb0  func    u_rx.u_fetch.memory_q[0]       416   +7.700    +7.551    +10.997   +11.017
u_code_ram0 1    addr1 func    u_tx.u_fetch.code_addr_q[4]    667   +9.883    +9.734    +11.125   +11.145
u_code_ram1 0    addr0 func    u_rx.u_write.code_q            521   +7.719    +7.570    +10.985   +11.005
u_code_ram1 1    addr1 func    u_tx.u_fetch.code_addr_q[15]   116   +10.215   +10.066   +11.237   +11.257
u_code_ram2 0    addr0 func    u_rx.u_write.code_q            1,961 +5.886    +5.737    +10.372   +10.392
u_code_ram2 1    addr1 func    u_tx.u_fetch.code_addr_q[24]   129   +10.157   +10.008   +11.201   +11.221
u_code_ram3 0    csb0  func    u_rx.u_fetch.memory_q[0]       1,965 +5.853    +5.704    +10.430   +10.450
u_code_ram3 1    addr1 func    u_tx.u_fetch.code_addr_q[29]   1,457 +7.507    +7.358    +10.343   +10.363
u_cmd_ram   0    csb0  capture u_ring.flit_entry_q[34]        754   +20.691   +20.542   +33.511   +33.531
u_cmd_ram   1    addr1 func    u_tx.u_fetch.command_addr_q[7] 938   +8.925    +8.776    +10.816   +10.836
u_dump_ram  0    addr0 func    u_rx.u_writer.port_addr_q[1]   1,588 +9.050    +8.901    +11.332   +11.352
u_dump_ram  1    csb1  capture u_ring.flit_entry_q[1]         737   +33.724   +33.576   +37.346   +37.366
u_rlog_ram  0    din0  func    u_rx.u_range.log_data_q[14]    963   +10.129   +9.981    +11.702   +11.722
u_rlog_ram  1    csb1  capture u_ring.flit_entry_q[1]         1,561 +33.594   +33.445   +37.314   +37.335
=========== ==== ===== ======= ============================== ===== ========= ========= ========= =========

The worst hold path into the inputs of each port is listed below. All are
func-mode paths, and capture mode gives the same figures.

=========== ==== ===== ============================= ===== ========= ========= ========= =========
Instance    Port Pins  Register                      Dist. ss 0.90   ss scaled ff 0.90   ff scaled
=========== ==== ===== ============================= ===== ========= ========= ========= =========
u_code_ram0 0    din0  u_rx.u_write.data_q[31]       90    +0.727    +0.706    +0.235    +0.184
u_code_ram0 1    addr1 u_tx.u_fetch.code_addr_q[1]   323   +0.942    +0.922    +0.291    +0.240
u_code_ram1 0    din0  u_rx.u_write.data_q[5]        263   +1.194    +1.173    +0.401    +0.350
u_code_ram1 1    addr1 u_tx.u_fetch.code_addr_q[9]   11    +0.706    +0.685    +0.231    +0.179
u_code_ram2 0    addr0 u_rx.u_fetch.address_q[1]     682   +1.742    +1.722    +0.550    +0.498
u_code_ram2 1    addr1 u_tx.u_fetch.code_addr_q[18]  5     +0.736    +0.715    +0.246    +0.194
u_code_ram3 0    addr0 u_rx.u_fetch.address_q[4]     1,002 +2.009    +1.989    +0.661    +0.609
u_code_ram3 1    addr1 u_tx.u_fetch.code_addr_q[28]  1,212 +1.258    +1.238    +0.419    +0.367
u_cmd_ram   0    din0  u_ring.flit_entry_q[33]       816   +1.071    +1.051    +0.366    +0.315
u_cmd_ram   1    csb1  u_tx.u_fetch.command_en_q     278   +0.959    +0.938    +0.315    +0.263
u_dump_ram  0    din0  u_rx.u_writer.port_data_q[19] 1,001 +1.206    +1.185    +0.417    +0.365
u_dump_ram  1    addr1 u_ring.flit_entry_q[34]       15    +0.882    +0.862    +0.292    +0.241
u_rlog_ram  0    addr0 u_rx.u_range.log_addr_q[6]    5     +0.620    +0.599    +0.188    +0.136
u_rlog_ram  1    addr1 u_ring.flit_entry_q[36]       724   +1.139    +1.119    +0.366    +0.315
=========== ==== ===== ============================= ===== ========= ========= ========= =========

6 Result
========

No SRAM path fails under the scaling, in any mode or at either corner. The
make target reported::

   sram-margin: 0 of 636 scaled port checks negative, see build/flow/reports/sram_margin.tsv

The read paths have the least setup margin. The worst, dout1[23] of
u_code_ram0 into rdata1_q[23] at ss, launches on the falling edge of tx_clk.
The macro's clock pin sees its edge 0.457 ns after the capturing register,
the scaled clock-to-output is 0.985 ns, and four cells (inv_2, inv_2, buf_2,
a22o_1) carry the data 859 um to the register in 1.823 ns. The wire to the
register costs more than the scaled macro. Lines from the report::

   2.898    9.007   clock network delay (propagated)
   0.985    9.992 v u_code_ram0.u_macro/dout1[23] (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.482   11.815 v _34781_/X (sky130_fd_sc_hd__a22o_1)
  -0.437   14.011   library setup time
            2.196   slack (MET)

Extrapolated from its slack under the two derates, this path fails only at a
factor of about 7.9 on the typical clock-to-output of 0.403 ns. Port 0 of the
same macro has the longer clock-to-output and, extrapolated the same way,
fails first, at about 7.65 on rdata0_q[29]. A stepped factor in a separate
session outside the make target agreed (negative at 7.65, positive at 7.6).
Both are three times the largest measured ratio. Note that the
specification places the read registers next to the read pins, while on the
worst read path of six ports the register lies 624 um to 1,614 um away.

Write and address paths keep 5.7 ns or more at ss, so the setup time of the
macro can grow to about 6.0 ns before one fails. The least hold margin is
0.136 ns at ff, from u_rx.u_range.log_addr_q[6] straight into addr0[6] of
u_rlog_ram with no cell between, where the macro's clock pin is 0.11 ns later
than the register's. It holds while the macro's hold time at ff stays below
about +0.13 ns.

7 Not checked
=============

The figures rest on the typical-only SRAM model and a ratio measured on
standard cells, and are estimates. The SRAM's minimum period (1.956 ns) and
pulse width (0.978 ns) were not timed with the factor. Scaled by hand by
2.443 they become 4.78 ns and 2.39 ns, against a tx_clk period of 12.218 ns.
Output slews of the macros keep their typical values, so the slew of dout at
ss is optimistic. The port budgets of the constraints take the mean clock
arrival of one corner in these runs, against both corners in sign-off, which
moves only port paths and none of the SRAM paths.

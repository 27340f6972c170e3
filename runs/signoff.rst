.. ----------------------------------------------------------------------------
.. signoff.rst
.. Whole sign-off of the first layout
.. ----------------------------------------------------------------------------

===============================
Sign-off of the first layout
===============================

1 Run
=====

The whole sign-off ran on the final DEF, GDS and netlist of the first layout
(``first_layout.rst``) with ``signoff run signoff/prut_rcg.toml -j 8 --out
build/signoff/full``. The checks that had ended when this record was written
are listed below with their verdicts.

=========== ======= ==========================================================
Check       Verdict Cause
=========== ======= ==========================================================
lock        pass
design      pass
size        pass    35,338 of the 76,000 cells planned
structure   pass
equiv       pass    final netlist equal to the synthesized one
antenna     pass    no violation on the routed wires
macros      pass
parasitics  pass
corners     pass
placement   pass
electrical  fail    one slew of 1.023 ns at u_rlog_ram din0[28], and the 40
                    scan_out ports have no buffer
gatesim     fail    the same runs fail on the synthesized netlist
crossings   fail    no [[crossing]] entries in the configuration yet
bench       fail    workload and eight other runs miss dump words on the RTL
coverage    error   the workload run fails, as in bench
mutants     error   the workload run fails, as in bench
power       error   the workload run fails on the final netlist
ir          error   no power figure, so no drop
=========== ======= ==========================================================

Lines from the report::

   FAIL  bench   fail run/test=workload: BENCH FAIL, after: MISS 218729.100 ns:
                 dump 0 of channel 0: word 7 is 00000000, expected 00003ff0
   FAIL  crossings  fail unlisted/func: 728 crossings with no [[crossing]] entry
   PASS  antenna  1 of 1 items passed, 351 s
   FAIL  electrical  fail slew/func/ss_100C_1v60: 1 pins over; worst
                 u_rlog_ram.u_macro/din0[28] 1.023 ns (at most 1)
   FAIL  electrical  fail port_buffers: 40 ports meet logic with no buffer or
                 pad between: scan_out[0], scan_out[10] ...

2 Diagnosis
===========

The bench, coverage, mutants, power and ir verdicts all follow from one
failing workload run, which fails on the RTL as well as on the final netlist,
so the layout is not its cause. The crossings check needs the design's
synchronizer schemes listed in the configuration, which the layout work does
not own. Neither was changed by this run.

Two electrical faults belong to the layout. The range-log write data pin
din0[28] is the wire that the first placement already named, routed over
the macro, and ends 23 ps over the limit. The scan_out ports are under case
analysis in func mode, so the placement's port buffering passed them by.
Both are mended in the next run: insert_buffer on each scan_out port in the
detail placement step, and repair_design with a slew margin after the tree.

3 Not checked
=============

The grid, routing, slack, clocks, sdc, constrained, exceptions, rtl, drc and
lvs checks had not ended when this record was written.
Their own figures from the flow are in ``first_layout.rst``: no endpoint
fails in any mode or corner, the router reports no violation, and the clock
check fails on insertion at ss.

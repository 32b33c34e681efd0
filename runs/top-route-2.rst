=====================================================
top-route-2 and top-signoff-1: the first routed top
=====================================================

The top was rebuilt from synthesis on the partition's final views, because the
partition had been cut from 54.0 to 53.46 um in height after the earlier top
runs were placed (so the old top no longer matched the partition's GDS). Two
fixes from the earlier global route went in with it (commit 734925a):

* ``repair_design -max_wire_length 100`` after placement. The scan outputs cross
  up to 300 um to the west edge, and after global routing the wire from
  ``u_lane3`` alone took 389 ps at SS with 1.17 ns of slew at ``scan_out[15]``,
  which missed setup by 22.5 ps. 146 long wires got 196 repeaters.
* The tree's slew repair now upsizes drivers above 45 ps and adds repeaters above
  50 ps (placement estimate). With 50 and 60 ps no repeater had been placed,
  yet one clock pin reached 66.8 ps at SS and 62.2 ps at TT after routing.
  Design repair also keeps 20% below the slew and capacitance limits.

Global route had no overflow. Detailed routing went 8,267, 1,496, 958, 89, 17,
13 and then 1 violation, and ended with that one (an M5 spacing to the
``u_sram2`` obstruction at 178.96, 27.03 um). The whole run from global route
to GDS took 89 minutes on 12 threads.

Sign-off
========

``signoff run`` without drc, bench, coverage and mutants, and a separate run of
drc alone, on this database:

.. code-block:: text

   FAIL  crossings    4 crossings with no [[crossing]] entry: lane0_rst_n (asynchronous) to u_lane0.rclk_rst_n ...
   FAIL  slack        hold/shift/SS: -0.40915 ns, u_ahb/req_wdata[15]$_DFFE_PP_/QN to u_regs/cmd_wdata[15]$_DFFE_PP_/D
                      output_hold/shift/SS: -0.28239 ns, u_ahb/hrdata[3]$_SDFFE_PN0P_/QN to hrdata[3]
   FAIL  equiv        4284 of 4284 registers' next states differ from the synthesised netlist
   FAIL  clocks       port_skew/shift/SS/test_clk: 0.41238 ns (at most 0.25), u_ahb/req_wdata[21]$_DFFE_PP_/CLK at 0.1636, mean 0.576
   FAIL  ir           drop/VSS: 2.7627 % (at most 2.5), 19.3 mV at u_sram3/u_macro_clock_buffer (177.93, 58.86)
   FAIL  gatesim      synth/test=workload: BENCH FAIL at 4.000 ns: hreadyout low or hresp high while hresetn is low
   FAIL  routing      rules/Metal_Spacing/M5: 1 ... net2282 and obstruction at 178.956 27.030 um
   PASS  drc          (on 73 of 363 windows; 42051 markers in 16 rules that stock blocks break too)
   PASS  placement, size, grid, structure, macros, electrical, parasitics, corners, rtl,
         constrained, exceptions, sdc, power, lvs

Functional timing was met at every corner: setup +45.4 ps at SS, hold +8.3 ps
at FF. Power on the bench workload is 69.1 mW, of which 60.3 mW is the four
partitions and the four SRAMs.

Causes and fixes
================

Equivalence and gate-level simulation
  The top synthesized its scan flops with SE and SI open. The equivalence
  check takes an open pin as a free input, and the gate-level bench reads it
  as unknown, so every register differed and every synthesized-netlist run
  failed at the first AHB check. The top now ties the scan pins low in
  synthesis, as the partition already did (``SYNTH_TIE_SCAN_PINS``), and the
  floorplan and stitch connect them.

Shift-mode hold, output hold and port skew
  In shift, test_clk drives every clock mux. The hclk tree is short (88
  registers at about 95 ps from the hclk pin), while the core tree reaches its
  registers about 576 ps after test_clk at SS. The AHB-to-core paths then missed
  hold by up to 409 ps, ``hrdata`` missed its output hold, and 86 AHB port
  registers stood more than 250 ps from the mean arrival. A new step after the
  tree (``flow/top/shift_balance.tcl``) reads the shift constraints, puts
  buffers between the hclk mux and its tree until the hclk registers are
  within 15 ps of the core registers' mean at SS, and repairs shift-mode hold.
  On this run's tree it took 19 buffers (431 ps to 2.6 ps), and then 363 hold
  buffers on 139 endpoints.

Static drop
  The SRAM cluster lies about 30 um from the nearest VSS bumps, and the M8/M9
  mesh at an 8 um pitch gave most of the 19.3 mV there. The mesh pitch is now
  4 um (same 1.6 um straps), which halves its resistance, and the feed points
  are regenerated from the new straps.

Lane resets
  ``lane0_rst_n`` to ``lane3_rst_n`` go straight to the partitions' reset pins,
  which synchronize them inside. The top's configuration now lists them with
  that reason. A crossings run on this database then passed (9 of 9).

Routing marker
  Left to the next run, since the router's result changes with the placement.
  ``flow/top/route_repair.tcl`` reroutes any net that the router's last report
  names, should one remain.

The partition's views also changed during this run. OpenSTA's ``set_drive 0``
leaves an earlier driving cell in force, so the views still carried the BUFx4
driver on the clock ports (``core_clk`` clock-tree path 142.1 ps at SS against
137.1 ps without it, 85.1 against 82.6 ps at FF). The views SDC now keeps the
driving cell off the clock ports. This run was built on the old views and
signed off on the new ones.

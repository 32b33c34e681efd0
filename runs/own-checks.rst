=========================================
The project's own checks on a bad input
=========================================

Each script of our own was run once on a damaged input or with a tightened
limit, to see it fail. The damaged inputs were scratch copies under build/
and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``scripts/check_floorplan.py``
     - configuration copy with ``MAX_ROUTING_LAYER = M7`` and a chain list
       with chain 3 removed
     - exit 1, three failures (routing layer, 3 chains against 4, 1,154
       chained flops against 1,325)
   * - ``scripts/check_floorplan_top.py``
     - placed top with ``u_lane1`` moved 10 um east and ``u_sram1`` mirrored
     - exit 1, seven failures (13.888 um channel, three SRAMs in MY, and
       others)
   * - ``scripts/check_floorplan_top.py``, wire checks on the routed top
     - copy of the script with the top signal layer set to M5
     - exit 1, three failures (1,140 nets with wires above M5, pins on M6,
       routing layer setting)
   * - ``scripts/gray_report.sh``
     - ``--limit 100`` on the placed partition; a netlist without the pointers
     - exit 1 (bits at 121.8 ps); "No first stage found", exit 1
   * - ``scripts/scan_shift.sh``
     - final partition netlist with one scan input reconnected to skip a stage
     - chain 2 fails, "pattern seen after 169 cycles", exit 1
   * - ``scripts/clock_tree.tcl``
     - ``-insertion rclk=150`` on the final partition
     - fails, insertion 179.1 ps over 150 ps
   * - ``scripts/latency.sh``
     - ``--limit 7`` (cycles) on the placed top
     - fails, margin -136.5 ps
   * - ``scripts/clock_tree.tcl``, slew at every corner and mode
     - ``-slew 40`` on the partition's final database built from commit
       343777b, with the flow's own extraction read as each corner's SPEF
     - exit 1, over at SS in both modes (42.7 ps on the ``core_clk`` tree at
       ``clkbuf_leaf_24_core_clk_regs/A``, 8 pins over; 40.6 ps on the
       ``rclk`` tree, 9 pins over), within at TT (33.2 ps) and FF; the
       script as it stood before, which held only TT, passed the same input
   * - ``scripts/clock_tree.tcl``, top
     - the synthesized top and partition netlists, without a tree, with SPEF
       files that hold one net each
     - exit 1, slew over 60 ps on every clock at SS, TT and FF, ``test_clk``
       in shift included (11,610 of its 11,629 tree pins over at SS); the
       same run with an empty SPEF stops in every session, "syntax error"
   * - ``scripts/latency.sh``, register stages
     - unplaced databases of the synthesized top, one with a register added
       in front of ``u_sequencer/fire_e6``, one in front of
       ``u_merge/data_e3[0]`` alone; ``--limit 6`` on the unchanged copy;
       the partition's database in place of the top's
     - each exits 1: "the design has 8 register stages from the SRAM read to
       the trigger pins, --cycles gives 7" (without ``--cycles``, 7,209.2 ps
       against 7,111.2 ps at SS); "7 to 8 stages after the read at
       trig_pulse and 8 more trigger pins"; margin -986.9 ps at SS; "no
       fakeregfile_128x64 instance". The unchanged copy passes with 7 stages
   * - ``scripts/flat_timing.tcl``
     - partition SPEF with every capacitance multiplied by 20
     - fails; the same inputs with the real SPEF pass
   * - ``scripts/pin_skew.tcl``
     - ``-limit 85`` (the figure stated before) on the signoff-run-1 top
       with its sign-off parasitics; a missing SPEF
     - exit 1, three partitions over 85 ps at SS (94.2 ps on ``u_lane3``);
       "cannot read parasitics", exit 1
   * - ``scripts/channels.py``
     - ``--max-um 3`` on the placed top
     - fails on the 3.888 um channels
   * - ``scripts/vt_share.py``
     - ``--limit 10`` on the final partition; a missing netlist
     - exit 1 (18.8% against 10%); exit 2, "cannot read"
   * - ``scripts/xcheck.sh``
     - ``+hold_off=core`` (core reset never asserted)
     - control outputs X from 13 ns, exit 1
   * - ``scripts/lane_bench.sh --mutants``
     - two copies of the RTL, each with one of the top's surviving mutants
       written in (waiting cut tag not stepped; elastic buffer read side
       without the core reset); it runs on every ``make test``
     - records run fails ("record with tag 15, expected 0"); core_reset run
       fails ("dec_valid 1 ... seen at edge 4 of a core reset")
   * - ``scripts/flat_timing.tcl``, func at SS and FF
     - signoff-run-3's final top netlist with ``u_rclk_mux3``'s AO21x2 cell
       swapped for an AOI21x1 (the top's inverted rclk mux mutant), with the
       run's own parasitics
     - both sessions stop in the top's constraints, "at_mean_arrival: rclk3
       reaches every register inverted", FAIL, exit 1

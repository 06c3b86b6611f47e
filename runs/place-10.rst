place-10: third round of RTL for placed timing
================================================

Place-8 missed by -279 ps. Its worst groups were the ingress FIFO read into
its head register, the west pair's slot selects, the bank entry compare into
merge, the checker's spare frame into the ingress credits, the register read
gather and the checker's hit compares. Every unit was changed for them, and
the merged RTL was placed at 4 threads as the units came in (place-10a to
10e), each timed by the flow's own estimate at SS. Place-10a and 10b ran the
floorplan of full-2; place-10c to 10e that of full-3 (1,300 rows, the rule
that puts the macro pins on the M4 tracks, and the channels at 15% and 18%).

A fault found on the way
------------------------

The report pair drove its write enables from two processes. Yosys warned of
conflicting drivers (12 warnings in place-8's synthesis log) and kept one of
the three places of each pair: place-8's netlist fails the report unit bench
when it is simulated at gate level, though every RTL bench passed. The write
enables now come from one process, and the report unit bench also runs on a
Yosys netlist of the unit and stops on that warning. Place-10a's synthesis
log has no such warning. Restoring the places added about 3,300 cells, so
place-8's pair timing and cell count were not representative. The same fault
is the likely cause of the mutant tool's note of a net with two drivers.

Changes
-------

- Ingress: the FIFO read is steered in 16 groups of 8 bits, each with its own
  pointer, state and reset copies; a skid register keeps the checker's ready
  off the FIFO control; the rescalers' operands are selected and registered
  beside the port and taken a cycle later (the FIFO has 12 places, so the
  longer credit loop keeps one frame a cycle); the register block reads its
  settings with selects of their own on the west side.
- Banks: the forwarded entry's facts come from small copies of the write
  register's fields; the completeness inputs are stored in one macro and
  finished from hop masks registered a cycle early; the key match is
  registered on its own in each record copy.
- Checker: each macro keeps copies of the head, the spare frame and the
  initialization sweep, compares its own buffer entries, and drives its own
  read selects; drain selects are registered for both outcomes of the head.
- Report assembler: each pair writes a granted report a cycle later from a
  kept copy of the grant, each 32-bit group forms its own selects from its own
  registers, and the arbiters compute their next state for both values of the
  final stage's take. A version that freed places from a registered take lost
  a cycle of the pair's loop and failed ``single_hop`` at 987 per 1,000
  cycles, so it was not kept.
- Dispatcher: each group registers both launch results and its own target
  copy.

Every change kept port behaviour, the model and the bench figures (999
postcards per 1,000 cycles at depth 3, 995 at 2, 1,000 at 4, single-hop 994).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Units changed
     - WNS (ps)
     - TNS (ns)
     - Violating endpoints
   * - full-3 placement (before the round)
     - 60e5699
     - none
     - -551
     - -43.5
     - not counted
   * - place-10a
     - 1fa0334
     - ingress, checker, report (first pass)
     - -356
     - -33.6
     - 403
   * - place-10b
     - 323254e
     - and banks
     - -526
     - -67.3
     - not counted
   * - place-10c
     - 73e709f
     - and ingress, report (second pass)
     - -560
     - -12.3
     - 194
   * - place-10d
     - 0e18643
     - and checker (second pass)
     - -509
     - -21.5
     - 268
   * - place-10e
     - e4d09eb
     - and ingress read-group resets, report arbiter for both takes
     - -756
     - -28.9
     - not counted
   * - place-10f
     - 5b92587
     - place-10e without the ingress read-group resets
     - -476
     - -60.2
     - 608

.. code-block:: text

   place-10d, worst groups
      3    -509.0  u_report.west_take -> u_report.u_pair_west.write_enable
     82    -265.5  u_report.u_pair_west.g_part -> u_report.beat
      2    -223.2  u_report.west_take -> u_report.u_pair_west.grant_sent
      3    -204.7  u_report.east_take -> u_report.u_pair_east.write_enable
     15    -123.4  u_dispatch.g_bank -> u_dispatch.g_bank
     19    -116.6  u_seqchk.spare_valid -> u_seqchk.head_frame
      6    -116.6  u_bank2.merge_facts -> u_bank2.write_first_seen

The round took TNS from -43.5 ns to between -12.3 and -60.2 ns and the
violating endpoints from 403 to as few as 194, but the worst slack moved
between -476 and -756 ps from run to run, on whichever long wire the placer
stretched that time. The bank groups closed. What remains is wire between
units across the spine: the final stage's take into the west pair's arbiter,
the west pair's data into the final stage's beat registers, the checker's
spare frame into the ingress, and the ingress read reset into its groups. The
read-group resets made the ingress worse (place-10e, -756 ps) and the report
arbiter for both takes did not help (place-10f), so both were taken out
again, and the RTL of place-10d was frozen.

The round also took the cells after synthesis from 132,153 to 145,422
(place-10e's netlist; about 3,300 of them are the report places that the old
netlist had lost), within sign-off's ceiling of 156,000. The outline grew with
them to a core of 250.0 by 351.0 um, fixed at freeze.

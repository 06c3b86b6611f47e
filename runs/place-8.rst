place-7 and place-8: two rounds of RTL for placed timing
=========================================================

Place-6 missed by -366 ps. Its worst groups were the step of ``now`` into
the banks (an adder behind a far register, then a wire across the die), the
report port's head select, the ingress FIFO read into its output register,
the checker's output read into the dispatcher's hash, and the bank's bypass
compares. Every unit was changed for them in one round, and the merged RTL
was placed in three combinations (place-7a to 7c). A second round then took
on the paths that the first had made (place-8). Each run is the project's
placement at 4 or 8 threads, timed by the flow's own estimate at SS.

First round
-----------

- Banks keep their own copy of ``now``, advanced from the registered step,
  so that only registers cross the die. A capture now shows in ``now`` one
  edge later, which the specification leaves free.
- The bank's bypass registers raw compare facts and merge finishes them.
- The ingress reads its FIFO into a head register, with kept copies of the
  read pointer, seven-stage rescalers and reset copies of its own. The
  register block gathers reads in two steps and carries its counters by
  nibble flags.
- The dispatcher registers the checker's frames on its own side against
  credits, with per-bank target copies, and the checker's write buffers count
  by thermometer.
- The report port was rebuilt with an output register and a skid register
  behind it (place-7a, 7c). That put ``m_axis_tready``, which arrives 417 ps
  into the cycle, on 512 enables along the east edge (-227 ps), and the pair
  arbiters' nine copies sat far from their slots (-311 ps over 759
  endpoints). Place-7b, with the earlier assembler, had about half the TNS
  (-104 against -194 ns), so the rebuild was set aside.
- The ``rules`` bench run then failed on a report that the scanner may send
  at any visit after the access. The model now makes that report due from
  the segment of its access, and two faulty copies of the bank (the scanner
  never closing such entries, or closing them with the timeout bit) fail
  that run.

.. code-block:: text

   place-7b, worst groups
   31   -526.0  u_bank3.merge_scan -> u_bank3.write_entry
    7   -386.1  u_csr.counter_reset -> u_csr.increment
   16   -258.8  u_report.u_pair_west.g_part -> u_report.u_pair_west.g_part
  526   -187.8  u_dispatch.g_bank -> u_dispatch.g_bank

Nearly all of these are wire: a control register placed among one part of
its loads, then 20 to 30 repair buffers to the rest.

Second round
------------

- Bank merge selects are held in kept copies beside the record bits they
  steer, the forwarded entry is selected by nine copies, and the macro
  address has a pointer copy of its own.
- Counters are cleared through their own clear registers, which take the
  reset, so no shared reset copy steers 470 counter flops.
- Dispatcher slot loads and launch picks are registered a cycle ahead per
  bit group, and the bank target is out of the slot enables. The checker's
  read and drain selects are copied per bit group.
- The assembler's control registers are kept apart from their copies, so
  that synthesis no longer merges the arbiter, the head and the take into a
  copy placed among the data.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells
     - WNS (ps)
     - TNS (ns)
   * - place-6
     - 246543c
     - 138,698
     - -366
     - -103
   * - place-7a
     - 494d611
     - 142,032
     - -513
     - -228
   * - place-7b
     - c9dcf5c
     - 141,804
     - -526
     - -104
   * - place-7c
     - bef5bfc
     - 143,535
     - -385
     - -194
   * - place-8
     - 5d5d808
     - 132,153
     - -279
     - -28.4

.. code-block:: text

   place-8, worst groups
   19   -278.6  u_ingress.fifo_read_pointer -> u_ingress.output_head_frame
  131   -216.5  u_report.u_pair_west.g_part -> u_report.u_pair_west.slot
    3   -216.5  u_bank3.write_entry -> u_bank3.merge_facts
    2   -191.9  u_seqchk.spare_valid -> u_ingress.fifo_waiting
   14   -158.0  u_csr.read_select -> u_csr.gather_part
   24   -131.6  u_seqchk.head_slot -> u_seqchk.entry_latest

The floorplan check passed on place-8: core 243.2 by 340.5 um, 50.0% at the
floorplan and 56.7% placed, densest channel 55.5%. The bench passed every run
(999 per 1,000 cycles at depth 3, 995 at 2, 999 at 4), the unit benches
passed, and so did coverage (function-4). Mutants: the control draw passed,
the draw over all modules caught 24 of 30, and the tool's proof of the
survivors stopped on an ABC assertion, so none was set aside.

Place-7d ran the placement of place-7c with timing-driven global placement.
It had not finished global placement after two hours at 4 threads and was
stopped; it is not judged.

Open
----

- The ingress FIFO's scaled fields still cross from the FIFO to the head
  register through one select of 352 loads.
- The west pair's slot selects, the bank's entry compare into merge and the
  checker's spare frame into the ingress credits are the next groups.
- The mutant tool notes that the design read for mutants has a loop or a net
  with two drivers, which stopped its second analysis. The structure check
  has not run on this RTL's final netlist, so this is not settled.

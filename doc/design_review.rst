==========================
vsb_sched design review
==========================

1 Findings
==========

The plan was reviewed against the requirements and the specification's limits before any design work, by
working concrete cases through it. A second review of the plan added cases R2-1 to R2-5. Each finding is listed
below with its failing case, its severity (S serious, M minor), the fix now in the specification, and the test
or run that covers it. Bench runs are named as the bench names them (test=NAME).

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - S
     - Subfield N in zone 3, then N+1 in zone 17. With the banks swapped on the edge that issued N+1's first
       shot, that shot was priced with zone 3's model.
     - The active bank takes the next zone, the mask lifts and the last position returns to rest on the edge
       that issues N's last shot. A round waits for the bank.
     - test=sizes (alternating zones with different models, word by word against the model)
   * - DR-2
     - S
     - Full-rate input of 100- and 400-shot subfields. Waiting for a whole half idled the loop, 3.10 cycles
       per shot.
     - The refill reads a half while it is written, one address or more behind the write pointer.
     - test=workload (FIGURE sustained_cycles and sustained_shots, at most 3.0 cycles per shot)
   * - DR-3
     - S
     - The same data with and without a gap on shot_valid issued in different orders.
     - A round starts only when the pool holds the first min(LOOKAHEAD, n) unissued shots of the subfield.
     - test=stalls (random input gaps and output stalls, outputs equal to the model's)
   * - DR-4
     - S
     - A table rewritten while a subfield using it runs, or while its zone is already in the next bank.
     - Table writes only with enable 0 and STATUS.idle 1, shot_ready low with enable 0 between subfields,
       every accepted write invalidates both banks.
     - test=tables (writes while running, with enable 0 inside an open subfield, and with enable 1 while
       idle, each dropped with ERROR bit 0 and acknowledged; a repeated zone rewritten between runs)
   * - DR-5
     - S
     - A core reset with five words outstanding set the credits to eight, and the receiver then returned
       five more.
     - The links and their receivers share rst_core_n, stated in the interface specification.
     - test=resets (core reset with credits outstanding, receiver reset with it, at most eight unreturned)
   * - DR-6
     - S
     - After a core reset the first jump was priced from origin 0 and the first shaping term from size 0.
     - First jump at the settle table's last entry, first shaping term in its last segment at the largest
       distance.
     - test=resets (first words after each core reset checked against the model, including a core reset
       in the cycle after an mdc acceptance)
   * - DR-7
     - S
     - A read completed and the core reset 4 ns later, so the front end returned 0 or a write landed
       half-cleared.
     - Registers at SRAM pins and the read-data registers take no reset, ack only after the SRAM sampled the
       access, an access in flight completes or is repeated, minimum reset lengths stated.
     - test=reset_sweep (rst_core_n, rst_reg_n and both, at their minimum lengths, in each core cycle of a
       write and of a read, every table entry read back), test=resets (an access in the first cycle after
       each reset)
   * - DR-8
     - S
     - S2 with an 18-row carry-save tree and a 24-bit final adder took 10.5 to 12 ns at ss.
     - S2 registers sum and carry, S3 does the final add and then the minimum.
     - Placed timing at ss with scan flops, clock gates, OCV and uncertainty, run pl2 (S2 at +0.05 ns,
       S3 at +0.32 ns)
   * - DR-9
     - S
     - The clock from the southwest corner to the far table clock pins through a stock tree took 3.5 to
       4.5 ns.
     - A designed trunk that branches early, budget 0.8 ns trunk, 2.0 ns tree and 0.7 ns gate and leaf.
     - Not yet run: the insertion and skew script on the clock-tree and final databases
   * - DR-10
     - S
     - u_md_table against the east core edge had pins facing the boundary, and rows of four macros left too
       little channel.
     - Three macros per row, two tables at the band's east end, strips and channels with rows for drivers.
     - The floorplan check in CI (keep-outs, pin sides, macro orientation). Routed overflow not yet run
   * - DR-11
     - S
     - The loop cluster placed at 77%, and 84 to 87% after repair.
     - Cluster sized for about 60% placed density, LOOKAHEAD set from the first synthesis.
     - Cell count by unit in run syn1, LOOKAHEAD 8 chosen; cluster density in run pl2 (about 40%)
   * - DR-12
     - M
     - met4 straps over an SRAM lie in its met4 obstruction.
     - met5 straps only over macros, via4 to the macro's edge supply pins.
     - The power grid script and the grid check of the first full run (not yet run)
   * - DR-13
     - M
     - A path from reg_wdata straight into clk_core started at 16 ns, over the 12.5 ns crossing bound.
     - reg_port registers the request fields and the read data in clk_reg.
     - signoff early run in CI (constrained, crossings at the full run)
   * - DR-14
     - M
     - The cell ceiling of 76,000 lets a netlist of 114,000 cells pass the size check.
     - None. The ceiling is the specification's. The 38,000 target is held by the project's cell count at
       each synthesis and the choice of LOOKAHEAD.
     - Cell count by unit in run syn1 (43,163 cells at LOOKAHEAD 8)
   * - DR-15
     - M
     - A 5.6 ns shot budget fails the 45% limit (5.625 ns).
     - The SDC derives every budget from the period.
     - signoff sdc check in the early run in CI
   * - DR-16
     - M
     - scan_out is driven in func too, but test ports had a budget in shift only.
     - Test ports have 40% of their chain's clock in both modes.
     - signoff sdc check in both modes
   * - DR-17
     - M
     - A header announcing 100 shots followed by 60 and a new header hung the intake.
     - Word types are checked, an early header closes the subfield, a stray shot word is dropped, each with a
       sticky error bit.
     - test=malformed
   * - DR-18
     - M
     - One-shot subfields run at about 11 cycles per shot because each zone load takes about ten cycles.
     - Full rate stated for four shots or more, a repeated zone is not reloaded.
     - test=sizes (one-shot subfields, order checked, rate recorded and not judged)
   * - DR-19
     - M
     - The main-deflector price did not reach the blanker word.
     - md_unit passes the price, the first word carries the larger of price and settle time.
     - test=sizes (jumps in 125 classes, on and next to class edges, both signs, either axis the larger)
       and test=workload
   * - R2-1
     - S
     - The main deflector can move while up to eight words of the old subfield wait in the blanker buffer.
     - The first word of each subfield is flagged (bit 46), and the receiver applies an accepted origin only
       when its driver reaches that word.
     - test=stalls (flag and ordering checked against the model); the receiver rule is an integration
       requirement
   * - R2-2
     - S
     - A register-port reset while the core samples the held fields could write a different address.
     - The field registers take no reset and load only when the handshake is idle both ways, and the
       minimum rst_reg_n covers an access already seen by the core.
     - test=reset_sweep (rst_reg_n in each core cycle of a write and of a read, each read back, whole
       table read back)
   * - R2-3
     - M
     - A header followed directly by another header left a subfield with no shot, and the scheduler hung.
     - A header is passed on only with its first shot. Another header first drops it with ERROR bit 3, no
       command and no change of the previous origin.
     - test=malformed
   * - R2-4
     - S
     - Clearing CONTROL.enable in mid-subfield stopped intake, so STATUS.idle never rose.
     - An open subfield is still accepted after enable is cleared, and shot_ready falls before the next
       header.
     - test=tables (enable cleared in mid-subfield: STATUS shows the subfield open and not idle, a table
       write is dropped, the subfield completes, shot_ready stays low, idle rises, tables loaded)
   * - R2-5
     - S
     - No output named the shot that issued after reordering.
     - The blanker word carries the arrival index (bits 45:37).
     - every run (index checked in each word)

2 Revision 1
============

The settle floor ECO (vsb_sched specification, section 9) was reviewed against the requirements, the plan and
release 1.1 as built, by working cases through it. Its findings are listed below in the same form. The bench
runs named below pass on the patched RTL. The checks on the edited database that cover the layout rows are
still to be run, because no run of the ECO has yet written that database (runs/sm2_settle_min_eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - S
     - 21 reset scan flops on one sdlclkp_4 (2.44 fF a clock pin, 51 fF before wire) gave about 200 ps of
       clock-pin slew at tt against 150 ps, since the ECO does not run the tree stage that splits gates.
     - Three gate copies of seven flops, each within the flow's 38 fF, on the tree tap of the read-data
       register's own gate, listed under the frozen table's except.
     - sign-off clocks check and clock_report.py on the edited database
   * - ECO-2
     - S
     - Copying the whole read-data cone from the fresh synthesis replaced the placed read-select tree between
       the table rows and dropped its repair buffers: 32 or more nets over the 0.5 ns slew limit.
     - New logic only in front of the changed D pins, mapped on its own; the fresh synthesis is the
       equivalence reference only.
     - sign-off equiv against the resynthesized netlist, electrical check and the frozen figures of the ECO's run
   * - ECO-3
     - S
     - SETTLE_MIN crosses the block from the register port to timing_gen, about 1.2 mm a bit (over 240 fF, an
       sdfrtp_1 allows 115.4 fF at ss), with no repair.
     - The flops beside the field registers, a buffer a bit before the compare, then repair in release 1.1's
       route ECO order: slew and capacitance, setup, hold, antenna rounds, fill.
     - sign-off electrical and slack checks in both modes on the edited database
   * - ECO-4
     - S
     - Targets from the cones alone (a few hundred nets, no start cell touched) fail at once, because the route
       ECO unwires about 1,458 split-pin nets before each detailed route, and repair resizes start cells.
     - Targets derived before the run from the mapped logic and release 1.1's route ECO (flow notes,
       section 8.2); a resized start cell keeps its origin or its old master.
     - sign-off frozen check and goals on the edited database
   * - ECO-5
     - S
     - The scan splice joins flops on different clock branches; at ff an unbuffered Q-to-SCD step fails hold
       when the capture clock arrives more than about 0.14 ns after the launch.
     - Hold repair with the test controls free, and the new gates on the tap of the splice neighbours' own
       gate copies.
     - shift-mode hold at ff in sign-off and scripts/scan_shift.sh through every chain on the edited database
   * - ECO-6
     - M
     - "With SETTLE_MIN = 0 every port behaves exactly as in release 1.1" is false: CONFIG reads 0x18, and the
       release 1.1 bench expects 0x406 to read 0 after a write of all ones.
     - Stated as "apart from reads of CONFIG and of 0x406"; the patched bench changes only those expectations.
     - the ten release 1.1 runs of the patched bench (test=tables reads 0x1FFFFF back)
   * - ECO-7
     - M
     - The new clock gates' enable is in no register's data cone, so copying cones alone leaves the gate pins
       undriven.
     - The write enable is part of the mapped ECO logic.
     - sign-off equiv on the edited database; test=settle_floor (write and read-back of every bit)
   * - ECO-8
     - S
     - A core reset that clears SETTLE_MIN lets a CONTROL.enable write that the reset cut, or that waited in it,
       be performed with the floor at 0, so words leave below the floor until the driver writes it again after
       reg_ack, which the driver cannot prevent.
     - SETTLE_MIN is kept by either reset alone and cleared only while both are asserted, through a reset
       synchronizer of its own on clk_core.
     - test=floor_writes (enables cut by, waiting in and acknowledged before eleven core resets alone, both
       resets and a register-port reset alone, every word against the floor written last)

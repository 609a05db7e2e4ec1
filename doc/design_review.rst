.. ===========================================================================
.. design_review.rst : plan review findings and their cover
.. ===========================================================================

=========================
Gauley-SCH design review
=========================

1 Scope
=======

The architecture plan was reviewed before design work, from the block
specification and the plan alone, by working concrete cases through it. A
second reading of the plan added the cases S1 to S5. Each finding below gives
the failing case, its severity, the fix now in the design, and the testbench
run or flow report that covers it. Run names are the testbench's ``+test``
values. Document references are to the Gauley-SCH interface document unless
the specification is named.

2 Findings
==========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - A queue with one cell has two blocked uplinks, each offered a link to
       its OM. Each uplink accepts alone, so two cells are granted for one and
       two credits are spent. A head with one link granted and one refused
       counts as blocked and takes a second uplink.
     - High
     - An uplink is blocked only if none of its round-3 link requests was
       granted. Offers are resolved per IM: a queue accepts at most one offer
       and only with cells left, a head holding an uplink accepts none, and an
       uplink carries one cell (section 5.4).
     - ``offer``; legality assertions in every run
     - Passes (testbench, commit b7861b6)

   * - R2
     - A 32-bit AHB write to half of a 64-bit group entry overwrites the other
       half, because the macro has no write mask, and a lookup can see a
       half-written entry.
     - High
     - The low word is staged. The high-word write to the same group writes
       64 bits to all eight copies in one cycle. A high word without its low
       word writes nothing and gets an ERROR response (section 9.4).
     - ``rewrite``
     - Passes (testbench, commit b7861b6)

   * - R3
     - A group rewritten between lookup and prefetch leaves a queued cell with
       a fanout from the old entry and a bitmap from the new one, so an OM gets
       a zero copy mask and another OM no copy.
     - High
     - At prefetch the residual fanout becomes the stored fanout limited to the
       OMs of the bitmap read then. A cell left with no OM retires with a
       discard grant (section 6.4).
     - ``rewrite``, with overlapping, disjoint and empty entries
     - Passes (testbench, commit b7861b6)

   * - R4
     - A reset after beat 4 cuts a schedule, and credit returns for cells sent
       before the reset push a counter restarted at its limit past the limit.
     - High
     - No slot starts or commits once the reset is requested, and the internal
       reset waits for committed beats. Credit counting is replaced by
       outstanding counts held at zero until CTRL.START is set (S1, S3).
     - ``reset_phases``
     - Passes (testbench, commit b7861b6)

   * - R5
     - A write in the first cycle after ``rst_n`` rises completes OKAY while
       the registers are still in reset, and is lost.
     - High
     - The slave holds ``ahb_hreadyout`` low in the data phase of such a
       transfer until the internal reset ends. A transfer that meets a reset
       lasting more than four cycles ends with ERROR (section 8).
     - ``first_access``
     - Passes (testbench, commit b7861b6)

   * - R6
     - The outline of 224 by 149 um gives 48% utilization only at
       MC_WINDOW = 4. At 8 or 2 it gives 53.8% or 45.1% on a fixed outline.
     - High
     - MC_WINDOW is set from the first cell count and synthesized again, and
       the outline is taken from that run.
     - Floorplan check in CI (utilization from the synthesized netlist)
     - Passes (own floorplan check, run signoff-closure)

   * - R7
     - Commit in cycle 13 leaves two cycles before the next snapshot, too few
       for a ring read and a table read on single-port macros, so fewer heads
       than MC_WINDOW are presented.
     - Medium
     - Up to MC_WINDOW cells are prefetched and looked up during the rounds,
       and commit refills freed heads from them (section 6.3).
     - ``mcast_cover`` (heads presented per slot against the model)
     - Passes (testbench, commit b7861b6)

   * - R8
     - Unicast and multicast cells of one port cannot be kept in order, because
       unicast counts carry no source port. Two cells of one queue in a slot
       have no defined order.
     - Medium
     - Order is kept within unicast and within multicast, per source port, and
       is free between them. One queue's grants in a slot are in ascending
       uplink order and OMs merge in ascending CM order (section 5).
     - ``order``
     - Passes (testbench, commit b7861b6)

   * - R9
     - At MC_WINDOW = 8, eight lookups and eight prefetch reads fill all 16
       cycles of the group table, so each AHB write costs a descriptor cycle.
     - Medium
     - None to the memories, because the lookup belongs at enqueue. The write
       keeps priority and the lost cycle is back-pressure on ``desc_ready``
       (section 4.2).
     - ``rewrite`` at full multicast load
     - Passes (testbench, commit b7861b6)

   * - R10
     - All SRAM pins are on one edge. Unrotated rows leave under 3 um per pair
       for port flops and hold buffers.
     - Medium
     - Each group-table and queue pair is placed R0 and MY with the pin edges
       facing a shared channel of about 8 um. Hold buffers count against the
       10% limit.
     - Floorplan check in CI; hold-buffer area script
     - Passes (own floorplan and hold-buffer checks, run signoff-closure)

   * - R11
     - A single column of eight matchers is over 100 um tall, so the
       availability broadcast cannot meet a 100 um wire limit.
     - Medium
     - The link arbiters sit between the two groups of four matchers, and each
       crossing of the round loop is budgeted as a delay at SS with 40 ps
       uncertainty and 5% OCV.
     - Placed timing report of the round-loop crossings
     - Passes (sign-off slack, run signoff-closure)

3 Second reading
================

The cases found by a second reading of the plan are listed below. Each was
settled in the design before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - After a reset of this block alone the credit counts restart full while
       the OM queues still hold cells, so the OM receives twice its space, and
       old returns keep the excess alive.
     - High
     - After reset nothing is granted and every return is ignored until
       software sets CTRL.START, which it does once the OM queues have drained
       (section 7).
     - ``reset_phases`` with a finite OM queue per link
     - Passes (testbench, commit b7861b6)

   * - S2
     - With MC_WINDOW = 4 and no credit, indices 0 to 7 move into the heads
       and prefetch entries and 8 to 255 fill the ring. Entries freed at the
       read take new cells as 0 to 7, so 264 live cells share 256 indices and
       a grant is ambiguous.
     - High
     - An index stays live until its cell and every older one have retired,
       and ``desc_ready`` falls at 248 live entries (section 6.2).
     - ``ring``
     - Passes (testbench, commit b7861b6)

   * - S3
     - The credit counter is loaded from the limit only at reset, so writing a
       lower limit lets the old count through and a higher one has no effect.
     - High
     - Each link counts outstanding cells and is available only while the
       count is below the current limit (section 7).
     - ``credits``
     - Passes (testbench, commit b7861b6)

   * - S4
     - Pointers moved by round-2 and round-3 matches return to the same place
       every second slot, so IM 0's queue K is never served while IM 1 to 4
       compete for it.
     - Medium
     - Pointers move only for round-1 matches that are scheduled (section
       5.5).
     - ``starvation``
     - Passes (testbench, commit b7861b6)

   * - S5
     - The grant stream has no slot marker, so an IM cannot tell which beat
       carries which uplink and can misplace the slot boundary.
     - Medium
     - ``grant_first`` is asserted in beat 0 of every slot, in the same cycle
       as ``xsel_first`` and ``cmask_first`` (section 3.2).
     - ``framing``
     - Passes (testbench, commit b7861b6)

4 Closure
=========

The classes found by the first whole sign-off run (run signoff-first) and by
the rebuild that followed are listed below, with the fix at their cause.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - Scan stitching connected ``scan_in[14]`` straight to its first flop,
       so the port had no buffer and hold missed by 1.9 ps at SS.
     - High
     - Stitching puts a BUFx4 at every scan input pin before its chain.
     - Sign-off slack and electrical (port buffers)
     - Closed (run signoff-closure)
   * - C2
     - Two repair buffers met the 320 ps slew limit on global-route
       parasitics and read 349 ps at SS once extracted.
     - Medium
     - Repair before routing keeps a 15% slew and capacitance margin, and
       the ECO stage repairs on extracted parasitics.
     - Sign-off electrical
     - Closed: 40 pins over before the ECO, none after (run signoff-closure)
   * - C3
     - The earliest port register was clocked at 283.8 ps at SS, below the
       290 ps floor, because the root delay was aimed at global-route
       estimates.
     - Medium
     - Early port registers of a leaf get a branch buffer, against a floor
       calibrated on extraction (run cts-branch).
     - Own clock tree check
     - Closed: 296.5 to 349.7 ps at SS (run signoff-closure)
   * - C4
     - ``desc_ready`` was unknown from the 17th cycle after reset in the
       four-state netlist simulation (run xprop-trace).
     - Medium
     - The matcher's won count is cleared in reset and loaded in every
       cycle, so that synthesis keeps the clear apart from the hold mux (run
       xprop-won-load).
     - Own four-state check; testbench, mutants and coverage
     - Closed: no control output unknown on the final netlist (run
       signoff-release)
   * - C5
     - ``set_load`` reached the supply ports, and OpenSTA crashed when the
       constraints were read a second time in one session.
     - Low
     - Loads are set on signal ports only, and the clock tree stage is one
       session.
     - Clock tree stage log
     - Closed (run route-closure)
   * - C6
     - The ECO's routing stopped on DRT-1231 at an untouched pin, because
       the router took up every net's wiring worker by worker (run
       eco-trial).
     - Medium
     - Nets that keep their wiring are held as special nets while the
       changed nets are routed.
     - Run eco-trial
     - Closed (runs eco-trial and eco-closure)
   * - C7
     - Detailed routing peaked at 43.8 GB of the machine's 48 GB.
     - Medium
     - The router runs with jemalloc at 8 threads (run route-memory).
     - Routing stage record
     - Open: 39,131 MB at 8 threads (run signoff-release)
   * - C8
     - Pins were placed afresh on every floorplan run, so nothing held the
       frozen pin order.
     - Medium
     - The floorplan places the pins from a table generated from the frozen
       floorplan, and the sign-off's frozen check keeps pins, pin order and
       outline.
     - Sign-off frozen
     - Closed (run signoff-closure)
   * - C9
     - The gated branches hang from the leaves and add a gate and two buffer
       levels, and legalizing the tree moved them 17 ps later (run
       tree-gates).
     - Medium
     - Gates are sized to ICGx4, and the tree is legalized before it is
       adjusted. The delay buffers of the gate tree that make the gated
       branches last are taken out (run tree-delay).
     - Own clock tree check
     - Closed: latest sink 345.3 ps at SS, extracted (run signoff-release)
   * - C10
     - The ECO's routing left two M2 corner-spacing violations to held nets,
       which its router does not judge against held special wiring (run
       signoff-closure).
     - Medium
     - After each routing round the router's checker runs over the routed
       nets' tiles, and held nets in a miss are released into the next
       round (run eco-check).
     - Sign-off routing
     - Closed: sign-off routing clean (runs eco-check and signoff-release)

5 Release 1.1
=============

The OFFER_OFF change of release 1.1 (Gauley-SCH specification, section 14)
was reviewed from the requirements, the specification and the patch, before
its layout was built, by working the cases below through the RTL. Each case
was also run on a bench of the review's own that compared the patched RTL with
release 1.0, unchanged for the bit at 0 and with ``cm_blocked`` forced to zero
for the bit at 1. No fault was found in the RTL. The faults found in the
documents are listed below, and the documents now carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - CTRL set to 0x3, then a reset in any phase of a slot. Both the bit
       and its slot copy are cleared, but the interface's list of what the
       internal reset clears (section 8) named START alone.
     - Low
     - OFFER_OFF and its slot copy added to the list.
     - ``offer`` and ``first_access``: reset with the bit set, CTRL read
       as 0 after it
     - Fixed in the interface
   * - E2
     - Section 14.2 of the specification said that the matchers read
       ``cm_blocked``. Only the arbiters do, and the matchers see the
       resulting offers.
     - Low
     - Reworded.
     - ``offer``: no offer with the bit at 1 while uplinks are blocked
     - Fixed in the specification
   * - E3
     - Sections 3.3, 3.5 and 4.1 of the specification still described
       release 1.0, without ``offer_off_slot``, its copy in cycle 0 or the
       gate in cycle 10, and section 14.1 cited the register map only.
     - Low
     - The three sections name the copy and the gate, and section 14.1
       cites sections 9.2 and 9.5 of the interface.
     - Document only
     - Fixed in the specification
   * - E4
     - A CTRL write whose data phase completes at the edge that ends cycle
       0 meets the snapshot's copy of the bit. Section 9.5 gave the outcome
       (from the next slot), but the table of section 10 had no row for it.
     - Low
     - Row added to section 10 of the interface.
     - ``offer``: writes one cycle before and after the snapshot
     - Fixed in the interface

The cases worked without a fault are listed below.

===============================  =============================================
Case                             What was checked
===============================  =============================================
Write timing                     96 writes with the address phase in each of
                                 the 16 slot cycles, both ways: a write whose
                                 data phase completes at the edge that starts
                                 cycle 0 or earlier applies to that slot, one
                                 completing at the edge that ends it or later
                                 applies from the next
Blocked uplinks, short credits   Bit at 1 with links held at their limits:
                                 outstanding counts, pointers, owners, offer
                                 registers and results equal to release 1.0
                                 with ``cm_blocked`` at zero, about 21,000
                                 cycles in four scenarios
Stale offer state                ``offer_valid``, ``offer_im`` and ``conf_q``
                                 zero at commit in 155 slots with the bit set
Bit at 0                         Equal to release 1.0, read data included,
                                 over 7,161 cycles with 399 offers
Reset and START                  Reset in each of the 16 phases with the bit
                                 set; START at 0 with the bit set, no grant and
                                 no count change in 320 cycles
Bit cleared in mid-traffic       No offer round split between two values
Read-back                        CTRL read back to back after each write; ID
                                 and STATUS unchanged
Four-state simulation            Synthesized patched netlist: the slot copy and
                                 every control output known after reset
===============================  =============================================

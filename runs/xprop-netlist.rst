Four-state reset check on the netlist
=====================================

The four-state reset check (scripts/check_xprop.py) cannot compile the RTL in
Icarus 13, which rejects a variable index into a packed array followed by a
part select (gsch_enqueue and gsch_sched_out). The check therefore gained a
``--netlist`` option that simulates the synthesized netlist on the kit's cell
models instead, with their timing checks cut, because those models clock
their flops through the delayed signals of the checks, which Icarus leaves
undriven.

1. Run
------

The check was run on 21 December on the synthesized netlist of the frozen RTL
(commit af2f783, run place-trial) as follows::

    python3 scripts/check_xprop.py --work build/xprop --netlist build/flow/1_2_yosys.v

It held ``rst_n`` low for 40 cycles and ran 300 cycles after the release. It
failed::

    output            unknown cycles
    desc_ready                   297
    grant_valid                  300
    grant_first                  297
    xsel_first                   297
    cmask_first                  297
    ahb_hreadyout                300
    ahb_hresp                    300
    xprop: FAIL, a control output is X or Z after reset

2. Cause
--------

The slot sequencer counts the beats still to be sent in a 3-bit down counter
that has no reset, because the reset itself waits for it. From an unknown
start its next value is unknown in every cycle, so the internal reset, which
waits for the count to reach zero, stays unknown and so does every unit
behind it. Real flops hold some value and count down within 8 cycles, which
is why the two-state testbench and the gate simulations from random starts
pass. The AHB response registers (``ahb_hreadyout``, ``ahb_hresp``) have the
same form: their next state depends on their own unknown state while the
reset request is high.

3. Fix
------

The beats in flight are now held in a 7-bit shift register fed by the commit,
which empties to known zeros once ``slot_run`` is low, and the sequencer's
next-state terms no longer select on its own unknown reset state. The AHB
response registers are forced idle once the reset request has been high for
four cycles and no transfer was taken for eight, which no data phase
outlasts, and the four-cycle hold of a transfer that meets the reset is timed
by a shift register of taken transfers instead of a counter. The change was
checked in a copy of the project before it was committed: the testbench
passed (15 of 15 items), mutants caught 28 of 30 and 19 of 20 with the same
survivors as before, and coverage passed (3 of 3 items).

The check was run again on a flat Yosys synthesis of the changed RTL
(``build/xprop`` of that copy)::

    output            unknown cycles
    desc_ready                   283
    grant_valid                    0
    grant_first                    0
    xsel_first                     0
    cmask_first                    0
    ahb_hreadyout                  0
    ahb_hresp                      0

Six of the seven control outputs are now known from reset on. ``desc_ready``
still turns unknown in the first slot after the release: the results register
of unicast cells won (``res_uc_won``) of four of the eight queues of each
matcher takes an unknown top bit at the end of cycle 11 of that slot, although
no cell was queued. The unit counts then become unknown and with them
``desc_ready``. The source of that bit is not traced yet, and the check stays
a listed miss (key ``xprop`` in signoff/pending).

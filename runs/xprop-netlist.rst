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

    python3 scripts/check_xprop.py --work build/lead/xprop --netlist build/flow/1_2_yosys.v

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

3. Fix, not yet made
--------------------

The beats in flight can be held in an 8-bit shift register fed by the commit,
which empties to known zeros in 8 cycles once ``slot_run`` is low, and the AHB
response registers can be flushed through a short pipeline of the reset
request. Both are RTL changes after freeze, with this run as their reason, and
they need the flow to be run again. Until then the check stands as a listed
miss (key ``xprop`` in signoff/pending).

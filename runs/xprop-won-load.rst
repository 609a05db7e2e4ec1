.. ===========================================================================
.. xprop-won-load.rst : won clear folded into the hold mux again
.. ===========================================================================

===================================
xprop-won-load: won through reset
===================================

1 Cause
=======

The routed netlist of run signoff-closure (RTL b7861b6) still fails the
four-state reset check with 283 unknown cycles of ``desc_ready``. The X is already present in the synthesized netlist
(``1_2_yosys.v``), and placement, scan swap and routing keep it unchanged. The
same gate (``u_im[0].u_matcher/_09075_``) drives the ``won[0][0]`` flop in
``6_final.v``, which is now a scan flop with ``SE`` low in the check.

The RTL clears ``won`` on ``snapshot | core_rst``, but the register keeps its
hold branch (``else if (fold_phase)``). Yosys maps it as ``$_SDFFCE_PN0P_``,
and without ABC the clear, the hold mux and the LSB adder become one
reconvergent term. For ``won[0][0]`` of ``u_im[0].u_matcher`` the flop input
is ``OA21(QN, A2, AO21(x, e, INV(QN)))``. In reset and at the snapshot both
``A2`` and ``e`` are 0, so the input is ``QN & ~QN``. That is 0 in silicon
and X in simulation. The reset term therefore never reaches the 39 LSB-type
``won`` bits, and they stay X.

The probe below is taken at the negative edge, in cycles after the release.

::

   PROBE cycle -1 core_rst 1 won00_QN x D x A1=QN x A2 0 B x B.A1 x B.A2 0 B.B=~QN x
   PROBE cycle 2  core_rst 0 won00_QN x D x A1=QN x A2 0 B x B.A1 x B.A2 0 B.B=~QN x

``res_uc_won`` takes the X at the resolve cycle, the enqueue unit subtracts it
from ``uc_count`` at commit, and ``uc_full`` makes ``desc_ready`` X.

::

   14 toX u_im[0].u_matcher.res_uc_won[0]$_SDFFE_PP0P_   (39 flops)
   15 toX u_im[0].u_enqueue.copy_last[0]$_SDFFE_PP0P_     (16 flops)
   16 toX u_im[0].u_enqueue.uc_count[0]$_SDFF_PP0_        (328 flops)
   17 toX u_im[0].u_enqueue.desc_ready$_SDFF_PP0_         (8 flops)

``copy_last`` goes X even when ``won`` is set. It is loaded from an empty
window slot and does not reach a control output in the check.

2 Classification
================

This is simulation pessimism. With settable flop models, the outputs of the
check's stimulus match exactly from all zeros, all ones and two random power-up
states. When only the 192 ``won`` flops were given random values four cycles
before the release, with every other flop X, ``desc_ready`` was never X.

3 Fix
=====

The count is loaded in every cycle and the increment is gated by
``fold_phase``, so the clear is inferred as a plain synchronous reset
(``$_SDFF_PP0_``) and maps to an AND behind the adder (commit f1c53b0). It
needs a new synthesis and layout.

The results are given in the following table.

=====================================  ================  ================
Result                                 Current RTL       Patched copy
=====================================  ================  ================
check_xprop, ``1_2_yosys.v``           FAIL (283)        PASS
check_xprop, ``3_place.v``             FAIL (283)        not built
check_xprop, ``6_final.v``             FAIL (283)        not built
``won`` flop type                      ``$_SDFFCE_``     ``$_SDFF_``
Standard cells, synthesis              125,805           125,297
Area, um2 (with macros)                23,789.7          23,738.6
Flops                                  18,653            18,653
Matcher RTL equivalence (Yosys)        proven, 2,638 of 2,638 points
=====================================  ================  ================

The placed netlist did not compile in Icarus as written, because it holds
6,958 ``TAPCELL_ASAP7_75t_L`` instances without a model. Its row is from a
copy with those lines removed.

The narrower change of run xprop-trace, which kept the hold branch, was
recorded there as passing on a patched netlist, but the netlist of that RTL
fails. Why the two differ was not found.

The testbench (15 of 15) and coverage pass on commit f1c53b0. Mutants, gate
simulation and timing are judged on the rebuild from that commit.

.. ===========================================================================
.. tree-delay.rst : delay buffers ahead of the clock gates
.. ===========================================================================

=====================================
tree-delay: gated branches come last
=====================================

1 Cause
=======

In run signoff-closure the registers behind the write-data gate of
``u_im[3].u_enqueue`` were clocked at 360.4 ps at SS, extracted, against the
350 ps limit. Every other target of the tree was met. The late edge of their
clock path shows a delay buffer of the tree builder's latency balancing
ahead of the gate's leaf::

     4   40.5   32.1   20.5  157.7 ^ max_length11575/Y (BUFx16f_ASAP7_75t_SL)
     2   17.7   23.9   44.5  225.2 ^ delaybuf_3_clk/Y (BUFx24_ASAP7_75t_L)
     4   20.2   26.1   31.9  264.9 ^ clkbuf_leaf_5_clk/Y (BUFx16f_ASAP7_75t_L)
     1    7.3   30.0   33.2  303.7 ^ u_im[3].u_enqueue/u_gt_wdata_gate/u_icg/GCLK (ICGx4_ASAP7_75t_L)
     8   24.8   26.9   36.3  344.0 ^ clkbuf_0_u_im[3].u_enqueue/gt_wdata_clk/Y (BUFx24_ASAP7_75t_L)
     9   12.9   17.2   31.9  379.2 ^ clkbuf_3_0__f_u_im[3].u_enqueue/gt_wdata_clk/Y (BUFx24_ASAP7_75t_L)
                28.0    7.5  386.7 ^ u_im[3].u_enqueue/gt_wdata[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The builder inserted 9 delay buffers into the tree of the 66 clock gates, to
meet the register tree as it stood when it was built. The clock tree stage
then takes out the register tree's single-load root buffer (its port driver
step), which moved every ungated sink about 22 ps earlier and left the gated
branches where they were. On the legalized tree of the rebuild the ungated
sinks spanned 288.3 to 319.3 ps and the gated ones reached 366.3 ps
(placement estimates at SS, the mean of the early and late arrival).

2 Fix
=====

The clock tree stage now legalizes the tree as soon as it is built and judges
every later adjustment on the legalized tree. A delay buffer is taken out,
from the root down, where the sinks behind it end more than 5 ps after every
ungated sink and their earliest stays within 10 ps of the earliest ungated
sink once the buffer's stage delay is gone. Its loads move to the net that
fed it. Port registers that then come too early get branch buffers as before,
and the branch buffers are legalized with the rest of the tree held.

Two other ways were tried first on the placed database of run route-closure
and dropped. Taking out the root buffer behind each gate made wide branches
(64 to 75 registers) up to 11 ps later, because the gate then drove the next
level itself, and the latest sink rose from 349.3 to 357.7 ps. Trying each
gate alone with a timing update took about 90 s a gate.

3 Results
=========

The results in the clock tree stage are given in the following table, as
placement estimates at SS.

=====================================  ==================  ==================
Figure                                 route-closure       tree-delay
=====================================  ==================  ==================
RTL and placement                      b7861b6             f1c53b0, rebuilt
Latest ungated sink, legalized tree    319.3 ps            331.2 ps
Latest gated sink, legalized tree      366.3 ps            371.1 ps
Delay buffers taken out                none                4 of 13
All sinks after the adjustment         287.7 to 366.3 ps   291.4 to 342.5 ps
Port registers after the branches      307.1 to 341.8 ps   308.0 to 342.1 ps
Flops after repair                     287.7 to 366.3 ps   291.4 to 342.5 ps
Skew after repair                      78.6 ps             51.1 ps
Hold buffers                           3,263               3,260
Setup, hold at SS after repair         +201.7, +16.5 ps    +175.8, +14.5 ps
Hold at FF after repair                +8.1 ps             +5.7 ps
=====================================  ==================  ==================

The route-closure column is from the clock tree stage of that run (its
branch passes ran before the tree was legalized), except its latest ungated
sink, which the new stage measured on that run's placed database. The extracted figures of
the final layout are judged by the own clock tree check after routing.

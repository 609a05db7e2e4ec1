Clock root at the pin
=====================

The placement of run place-freeze (RTL of commit 5e5e57e) was stitched and
given a clock tree with the committed stages on 21 December (run cts-freeze)::

    make cts

Its latest sink came out at 357.3 ps before repair and an SRAM clock pin at
352.1 ps after it, against the specification's 350 ps at every sink. The
clock path to the latest SRAM pin showed where the time went (placement
parasitics, SS)::

    2   27.6   93.2   57.9   57.9 ^ clk (in)
    1    2.5   16.9   46.5  104.5 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
    2   16.6   20.2   30.1  134.9 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
    ...
    1   25.4   29.7   36.9  354.5 ^ clkbuf_sram_14/Y (BUFx16f_ASAP7_75t_L)

The tree builder places its root buffers at the centre of the sinks, 93 um
north of the clk pin. The port's driver therefore meets the whole trunk
(58 ps), and the first root buffer drives a single load, the tree's first
level, so it adds a stage of 46 ps with a slow input. A buffer at the pin
alone changed nothing (latest sink 358.5 ps), because its own delay replaced
the port's. Taking out the root buffer with a single load as well, and
driving the trunk from the pin, gave the figures in the second column (run
clock-root, committed in the clock tree stage).

The figures are compared in the following table. Latencies are the mean of
the early and late arrival at SS.

==================================  ===============  ===============
Figure                              cts-freeze       clock-root
==================================  ===============  ===============
Port registers, before repair       from 314.7 ps    from 291.5 ps
Latest sink, before repair          357.3 ps         335.9 ps
Flops after repair                  289.3-344.6 ps   290.3-337.7 ps
SRAM clock pins after repair        321.6-352.1 ps   298.3-328.9 ps
Skew at flops after repair          55.3 ps          47.4 ps
Hold buffers                        3,173            3,065
Setup WNS at SS after repair        +83.5 ps         +154.9 ps
Hold WNS at FF after repair         +2.1 ps          -0.8 ps
==================================  ===============  ===============

Global routing on the tree of clock-root (``make global-route``) ended with no
overflow at 29.26% of the capacity (M2 52.0%, M3 39.9%, M4 44.1%, M5 18.6%,
M6 30.7%, M7 2.5%). Repair on global-route parasitics added 125 hold buffers
and 8 buffers for slew. The slack then stood at +130.7 ps setup and +13.3 ps
hold at SS, and +376.8 ps setup and +10.0 ps hold at FF.

On the global routes the sinks spread from 297.0 to 355.7 ps, and the 476
port registers from 308.2 to 335.5 ps. The latest sinks (a leaf of
``u_im[1].u_enqueue``) are therefore still about 6 ps over the 350 ps limit
on these estimates. The limit is judged on extracted parasitics after
detailed routing by the own clock tree check. Global routing on the tree of
cts-freeze was stopped during its repair, once the new tree was ready.

Placement of the frozen RTL
===========================

The RTL change after freeze (commit 5e5e57e, the four-state reset fix) was
taken through synthesis and placement again with the committed flow, on 21
December, with the frozen core given to the floorplan stage as a setting::

    make place-timing

Every stage ran with 8 threads. The figures are compared with run place-trial
(RTL of commit af2f783) below. Timing is at SS with placement parasitics and
ideal clocks.

==========================  ===============  ===============
Figure                      place-trial      place-freeze
==========================  ===============  ===============
Synthesized cells           124,624          125,211
Synthesized area            15,350.2 um2     15,439.5 um2
Flops                       18,640           18,653
SLVT share after synthesis  22.0%            23.9%
Core                        272.16 x 181.44  272.16 x 181.44
Starting utilization        48.15%           48.33%
Utilization after place     51.4%            51.5%
Setup WNS / TNS             +217.5 / 0 ps    +215.7 / 0 ps
Hold WNS (ideal clocks)     +14.5 ps         +14.1 ps
==========================  ===============  ===============

Global placement ended at an overflow of 0.0989 (0.0985 in place-trial). The
placed picture is place-freeze.png beside this record.

The outline did not move, because the floorplan stage now takes the frozen
core instead of computing it from the synthesized area. The synthesis gave
587 cells more for a change of about 20 flops, which is the spread of the
speed-mapping script on a small change elsewhere in the design. The clock
tree and routing were not run on this placement.

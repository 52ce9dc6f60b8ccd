Antenna diodes at the memory inputs
===================================

Up to run 9 the global-route stage put a diode beside every driven memory
input, 2,074 in all, before any wire existed. Its reason was a worry that the
PDK's deck reads long wires into a memory more strictly than the router. The
memory's LEF does give each input its gate area (0.20 um2) and its own metal
(3.9 to 8.8 um2 on Metal2), and the technology limits the cumulative metal to
gate ratio to 200 on every layer, with more allowed once a diffusion joins the
net. The sign-off's antenna check reads the same figures.

Cause
-----

``make antenna-table ANTENNA_DB=`` on run 9's database takes the 2,074
diodes off and checks every memory input as routed. Of the 4,312 input pins,
8 then break the ratio, every one on a net that runs 200 to 310 um on
Metal4 (one on Metal3) between the pin and the layer where its driver
joins:

=============  ===============  ==================  =====================
Pin            Driver           Metal4 (Metal3)     Peak ratio
=============  ===============  ==================  =====================
A_BIST_ADDR    sg13g2_buf_4     252 um              Metal4
A_BIST_ADDR    sg13g2_buf_4     232 um              Metal4
A_BIST_ADDR    sg13g2_buf_2     219 um              Metal4
A_BIST_ADDR    sg13g2_inv_16    308 um              Metal4
A_BIST_WEN     sg13g2_inv_16    231 um              Metal4
A_DIN          sg13g2_buf_4     (303 um)            Metal3
A_ADDR         sg13g2_buf_4     201 um              Metal4
A_BIST_ADDR    sg13g2_inv_16    281 um              Metal4
=============  ===============  ==================  =====================

Five of the eight are the BIST controller's broadcast, which crosses the
die. The other 2,066 diodes served no rule.

Fix
---

Run 10 adds no diode ahead of routing. After global routing the router first
bridges a wire that breaks the ratio to an upper layer near its gate
(``repair_antennas -jumper_only``), and only then adds a diode where the
wire itself still breaks it; the ECO stage repeats both after its reroute.
The global route's repair added 1 diode, which stands at no memory input,
the detailed route bridged 301 wires on 291 nets, and the ECO stage 69 more
after its reroute. ``make antenna-table`` on run 10's database (with
no diode to take off) finds no memory input over its limit:

================================  ==========  ==========
Figure                            Run 9       Run 10
================================  ==========  ==========
Diodes in the block               2,074       1
Memory inputs over the ratio,     8 of 4,312  0 of 4,312
without the blanket diodes
Router antenna check              0           0
================================  ==========  ==========

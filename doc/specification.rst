Specification
=============

The frequency-dependent line unit ``fdl`` computes the history currents of one six-conductor double-circuit line for the network solver of a real-time grid simulator. Every 5 us step (640 cycles of the 128 MHz core clock) the solver sends the terminal voltages and currents of both line ends, and the unit returns twelve history currents within 24 cycles. The unit keeps its own history of terminal voltages and travelling waves and convolves it with programmable admittance and propagation taps. It is one flat block in IHP SG13G2 with ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. Ports, registers and the link framing are in the Interface document.

Function
--------

The line ends are A and B, conductors are 0 to 5, and n is the step. For each end e, with e' the far end, destination conductor d and source conductor j with travel delay tau_j (2 to 320 steps):

* P[e][d](n+1) = sum over j and k = 0..143 of 2H[d][j][k] * w[e'][j](n+1-tau_j-k)
* A[e][d](n+1) = sum over j and k = 0..23 of Y[d][j][k] * v[e][j](n-k)
* h[e][d](n+1) = sat24(round16(P + A)), the history current returned for step n
* q[e][d](n+1) = sat24(round17(P)), the incident wave
* w[e][j](n) = sat24(i[e][j](n) + q[e][j](n)), the reflected wave sent toward the far end

The taps are stored as 2H and with the sign of the history term, so the unit only sums. Samples with a negative step index are zero, because a run start clears the history, and q(0) is zero.

Number formats
~~~~~~~~~~~~~~

========================  ====================================================================
Quantity                  Format
========================  ====================================================================
v, i, w, q, h             24-bit two's complement integers
Taps 2H and Y             18-bit two's complement, 16 fraction bits
Product                   42 bits, exact
Lane accumulator          48 bits, wraps on overflow and sets STATUS.ACC_OVF
Group sum                 50 bits, the sum of the groups' accumulators, exact
round16(x)                floor((x + 2^15) / 2^16), round half up
round17(x)                floor((x + 2^16) / 2^17), round half up, which is round16(x / 2)
sat24(x)                  clamp to -2^23 .. 2^23-1, sets STATUS.SAT when it clamps
========================  ====================================================================

Each lane accumulates in its own 48-bit register, which starts from zero at the first word of every bulk, and the group sum is formed after that, so P and P + A are the sums of the groups' wrapped accumulators. The reference model in ``model/`` is bit-exact to this, wrap included.

Schedule
--------

The parameter GROUPS sets the number of MAC groups (1 to 3, implemented and signed off at 2). A group has 12 lanes, one for each destination conductor and end, and owns S = 6 / GROUPS source conductors. Every cycle a group reads one coefficient word, which holds the six taps of one source column, and one history word of one source, so each lane does one multiply-accumulate. A step needs 168 * S words a group, 504 at GROUPS = 2.

A group's words run in this order:

1. 144 * S propagation taps, source by source, k = 0 to 143.
2. The snapshot: the array pauses until the last product is accumulated, the groups' accumulators are summed, and q(n+1) = sat24(round17(P)) is kept in the incident-wave bank of step n+1.
3. 23 * S admittance taps, source by source, k = 1 to 23.
4. A wait for beat 3 of step n.
5. S admittance taps k = 0 on v(n), taken from the ingress registers.

Items 1 to 3 are the bulk, which runs before the step's samples arrive. Item 5 is the tail. After the tail the groups' accumulators give h(n+1), which goes to the egress register.

The wave former writes v(n) and w(n) into every history memory during the tail. The bulk that follows reads w(n) as its very first word when tau = 2 and k = 0 on a group's first source, so each group's first history read is issued after that write.

The incident wave has two banks of 12 x 24 bits selected by step parity. The snapshot in the bulk after step n-1 writes q(n+1) to the bank of step n+1, while the wave former at step n still reads q(n) from the other bank. A run start clears both.

Cycle budget at GROUPS = 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Latency counts from the cycle in which beat 3 is accepted, with ``sol_out_ready`` high. The figures are those of the RTL's pipeline.

=============================================================  ======
Stage                                                          Cycles
=============================================================  ======
Ingress register, sample transport to both bands                    2
Three k = 0 taps issued                                             3
Operand registers, two-stage multiply and accumulate               4
Partials to the combiner, three beats of 192 bits a group           4
Group sum, rounding and saturation into the egress register        2
Two output beats                                                    2
Total, against 24                                                  17
=============================================================  ======

A step takes the 504 words, a pause of 7 cycles for the snapshot, and about 9 cycles of fill, drain and history writes, so the next beat 3 can be accepted 520 cycles after the last one, against 600. At GROUPS = 1 a step takes 1,024 cycles and needs 10 us steps, and at GROUPS = 3 it takes 352.

After a run start the clear of 512 cycles and the first bulk come before beat 3 of step 0 is accepted. With beats 0 to 2 held, ``sol_in_ready`` rises for it at most 1,040 cycles after the address phase of the CTRL write that starts the run.

Size by GROUPS
~~~~~~~~~~~~~~

The unit was synthesized at each value of GROUPS (``make synth GROUPS=N``, slow corner, before the scan swap) and the testbench's vectors and workload runs were run at each value in the simulator. At GROUPS = 1 and 3 the step times above are the bench's limit (``make bench-groups``), and the vector cases are generated again from the reference model at that value, because the coefficient layout and the result of a wrapped lane depend on it. Both runs give the same step and latency figures. Cells and area below are those of the standard cells, SRAMs apart. Of the released levels, only GROUPS = 2 has been placed, routed and signed off. The figures at GROUPS = 3 are those of revision 1 without clock gating, and the derivative fdl_g3 gives its own below.

======  ==============  ====================  =====  ===========  ==============
GROUPS  Standard cells  Cell area (um2)       SRAMs  Step cycles  Latency cycles
======  ==============  ====================  =====  ===========  ==============
1       47,296          677,465               10     1,024        20
2       81,293          1,121,352             10     520          17
3       115,864         1,572,220             12     352          16
======  ==============  ====================  =====  ===========  ==============

GROUPS = 1 keeps the ten SRAMs with 40% less cell area, but its step of 1,024 cycles needs 10 us solver steps and misses the limit of 600. GROUPS = 3 needs twelve SRAMs, because each group has its own coefficient bank, and 40% more cell area for a step time that the 5 us cadence does not use. The 4 us step of fdl_g3 does use it. GROUPS = 2 is the smallest value that meets the step limit, and it gives the ten SRAMs of the Memories section.

Memories
--------

============================  =====  ======================================================
Memory                        Count  Use
============================  =====  ======================================================
History, one per conductor j  6      [23:0] end A, [47:24] end B, [63:48] unused
Coefficient low, per bank     2      taps of destinations 0, 1, 2 at [17:0], [35:18], [53:36]
Coefficient high, per bank    2      taps of destinations 3, 4, 5, same fields
============================  =====  ======================================================

History addresses 0 to 31 hold the voltage ring, v(m) at m mod 32. Addresses 32 to 511 hold the wave ring, w(m) at 32 + (m mod 480). The oldest wave read is 462 steps old and the oldest voltage 23 steps old, so neither ring is read where it has been overwritten.

Coefficient bank b holds word w of group b at address w. At GROUPS = 1 the one group has two banks, words 0 to 511 in bank 0 and 512 to 1007 in bank 1. At GROUPS = 3 each group has one bank. A coefficient word pair feeds all twelve lanes of its group in one cycle.

Unused DIN and BM bits are tied low and unused DOUT bits are left open. A_BIST_EN and the BIST inputs are tied low and A_DLY high. Each macro sits behind one wrapper, with a clock gate, and its DOUT feeds only a capture register placed at the pins. In scan shift A_MEN is held low.

Host writes reach a coefficient memory only while the run is stopped. Each writes one 18-bit field, using the bit mask.

Units
-----

=============  ====================================================================================
Unit           Function
=============  ====================================================================================
ingress        accepts four beats a step, holds them, checks the framing
wave former    forms w = sat24(i + q) and writes v and w into the six history memories
sequencer      run control, clear, the step schedule, addresses of all ten memories, TAU registers
history        six memory wrappers with capture registers and each group's source selection
coefficient    memory wrappers read by the sequencer and written from the host port
MAC group      12 lanes, operand registers, sample broadcast and tap fan-out, one per group
lane           24 x 18 signed multiply in two stages and a one-cycle 48-bit accumulate
combiner       sums the groups' partials, rounds and saturates, keeps both q banks
egress         holds h(n+1) and sends the two beats
AHB slave      the hclk domain: decoding, ID and STATUS, the hclk half of the crossings
bridge         the core half of the crossings and the host port into the core registers
=============  ====================================================================================

Lane (d, e) takes tap d of the coefficient word. For propagation taps it takes the far end's half of the history word, for admittance taps its own end's half. Group g reads only the history memories of its own sources, so a single-port history memory never sees two reads in a cycle.

Clocks, resets and modes
------------------------

================  =====  ============  =====================================================
Clock             Port   Period        Domain
================  =====  ============  =====================================================
core              clk    7.8125 ns     everything but the AHB slave
fabric            hclk   20 ns         AHB slave and its halves of the crossings
scan shift        both   40 ns         every flop, in mode shift
================  =====  ============  =====================================================

The two functional clocks are asynchronous. Modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1, scan_en 1).

Crossings
~~~~~~~~~

The AHB side holds a command (address, write data, direction) in registers and toggles a request. The core side synchronizes the toggle, executes the command on the host port and returns the result in held registers with an acknowledge toggle, which the AHB side synchronizes. CORE_READY, RUNNING and the sticky flags come back through plain two-stage synchronizers. Every other register, STEPS and the DROPS count of revision 2 among them, is read and written through the command and its result.

A reset of one domain alone must not create a request or an acknowledge in the other. Each side therefore also sees the other side's reset through a synchronizer, and holds its half of the crossing in reset while either reset is seen. The toggles pass through two more stages than that reset indication, so a toggle cleared by a reset is never seen before the reset itself. The held command and result registers have no reset. The AHB side sends nothing until it sees CORE_READY, which the core raises only once its half is out of reset.

Resets
~~~~~~

rst_n resets the core domain through a two-stage synchronizer, so both edges reach the registers just after a ``clk`` edge. Registers that drive SRAM inputs or clock-gate enables are reset synchronously, through their D inputs, so that the ordinary setup and hold checks cover the reset. Other control registers use the synchronized reset at their clear pins. Datapath registers have no reset. hresetn is used directly in the ``hclk`` domain, since AHB releases it synchronously, and is timed as an AHB input. In mode test_mode the reset ports drive the domains directly. Minimum lengths and the effect of each reset alone are given in the Interface document.

Scan
~~~~

Full scan with 16 chains, stitched by location after placement. Chain 15 holds the ``hclk`` domain and chains 0 to 14 the ``clk`` domain, so no chain crosses clocks. No chain ends on a synchronizer's first stage. Clock gates (sg13g2_slgcp_1 behind a wrapper, one per MAC group and one per SRAM) take scan_en as test enable.

Physical plan
-------------

The floorplan, with its derived sizes and margins, is in the Floorplan document. The targets are:

* slow corner 1.08 V, 125 C with 5% on-chip variation, setup uncertainty 0.25 ns, hold uncertainty 40 ps at slow and fast in fdl and 60 ps in fdl_eco and fdl_rev2,
* maximum transition 1.2 ns on data nets in fdl and 0.8 ns in fdl_eco and fdl_rev2, and 0.5 ns on clock nets,
* solver links 3.1 ns input and output delay, AHB 11 ns, scan ports 10 ns in shift, from the mean clock arrival,
* a 5:4 outline at 66% utilization, solver pins on the west edge, AHB, clocks, resets and scan on the south edge,
* signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, TopMetal2 left to the chip,
* static IR drop within 3% per rail, hold buffers under 2% of cell area.

Timing plan
~~~~~~~~~~~

The SRAM read (clock to DOUT 6.4 to 6.6 ns at the slow corner) sets the period. With 5% derate and 0.25 ns uncertainty about 0.35 ns is left for the DOUT wire and the capture register's setup if the SRAM and register clocks arrive together. The scan flop that captures the read takes 0.35 ns of that for its own setup. Every SRAM is therefore clocked 0.45 ns (within 0.1 ns) ahead of the registers around it, which leaves the read paths about 0.1 ns for later routing changes such as an ECO's, and which SRAM input setup can afford with over 5 ns of slack. After the capture register, the history sample broadcast and the tap fan-out get a full cycle each. The accumulate loop stays one cycle, because the architecture fixes one tap per cycle.

Hold into the SRAMs binds at both corners (0.85 ns on A_ADDR and 1.05 ns on A_DIN and A_BM slow, 0.34 and 0.41 ns fast), and the clock lead adds to it. The plan budgets one delay cell on each of the roughly 600 driven SRAM inputs, about 10,000 um2 or 0.6% of cell area, and repair hold into the SRAMs with a 0.1 ns margin. The rest of the 2% hold-buffer budget serves scan shift and the ports.

Power grid
~~~~~~~~~~

Standard-cell rails on Metal1, horizontal Metal5 straps and vertical TopMetal1 straps over the whole core. Over each SRAM, Metal5 strap pairs cover the full macro height, because the macro's VDD! stripes end at 38.8 um while its VDDARRAY! stripes run from 45.5 um to the top. VDDARRAY! joins VDD. The block's supply pins are its TopMetal1 straps, and the chip feeds them where its TopMetal2 straps cross, at the pitch given in the Integration notes. The limit is 3% per rail, and the grid is sized for 2% from those feed points so that the chip's own drop has room.

Verification figures
--------------------

The testbench prints ``FIGURE step_cycles N`` and ``FIGURE latency_cycles N``, each the worst over its run, as defined in the Interface document under Solver egress. The limits are 600 and 24.

Revisions
---------

The unit has two revisions, built at four levels. fdl_eco and fdl_rev2 are each an ECO on the routed database of the level before them, and fdl_lp lays revision 2 out again for power (section Low-power stepping fdl_lp).

===========  ========  =========  ==============================================================
Level        Revision  ID[15:8]   Change
===========  ========  =========  ==============================================================
fdl          1         0x01       the base layout
fdl_eco      1         0x01       hold and transition repair to the limits of the Physical plan,
                                  with the function of fdl
fdl_rev2     2         0x02       the dropped-step count DROPS, under the limits of fdl_eco
fdl_lp       2         0x02       revision 2 with inferred clock gates, laid out again on the
                                  footprint of fdl_rev2
===========  ========  =========  ==============================================================

fdl_eco may add, resize, move or remove at most 3% of the instances of fdl, and fdl_rev2 at most 0.5% of those of fdl_eco, fill cells and SRAMs aside. fdl_rev2 moves and removes no cell of fdl_eco and keeps its clock tree's buffers and their places.

Ports, link timing, latency, step time, the other registers and the outcome of every other access are the same in both revisions. The released RTL is that of revision 1. The RTL of revision 2 is made from it by a patch that the build applies to a copy, and its synthesized netlist is a fresh synthesis of the patched RTL.

DROPS lives in the core registers and counts the same one-cycle frame-error event that sets STATUS.FRAME_ERR. Its fields, reset and access are in the Interface document, section Register map. A run start clears it and takes precedence over a drop in the same cycle, although the two cannot meet, because no beat is taken while the run is stopped. Its registers are clocked from leaves of the ungated ``clk`` tree, as the core registers are, because a malformed step can arrive while the clocks of the MAC groups are stopped (for example while the array waits for beat 3). They join the nearest of scan chains 0 to 14, and not chain 15, which holds ``hclk``.

Low-power stepping fdl_lp
-------------------------

fdl_lp is revision 2 implemented again to draw less power. Its function, registers and ID (0x46440202) are those of fdl_rev2, and it is built from the same patched sources. It takes the place of fdl_rev2 on the chip's floorplan, so it keeps fdl_rev2's die, macro places, pin shapes and pin order, and power grid. Cells, placement and the clock tree are built anew by the released flow on the released floorplan scripts, with the pins drawn from fdl_rev2's final layout and under the constraints of fdl_eco (60 ps hold uncertainty, 0.8 ns data transition).

The power goal is sign-off's power_mw at the typical corner, over the steady window of the bench's workload run, of at most 89.9 mW, which is 10% under fdl_rev2's 99.90 mW. We aim for 85 mW. The other targets are those of fdl_rev2 that a new layout can hold, as listed in the Design review under finding R22. Layout results are recorded in the run record of fdl_lp and in the run record Power by part, section Layout trials.

Gated banks
~~~~~~~~~~~

Clocking takes most of fdl_rev2's power. Its flops draw 44.6 mW and its clock tree 23.7 mW, against 18.3 mW for the SRAMs and 12.9 mW for all other logic (run record Power by part). The 5,160 flops of the MAC groups are already behind their groups' gates. The other 3,597 flops on clk hang on the ungated tree, and 2,641 of them already load through an enable. Those banks are gated, because a gate can take over their enable without a change to the RTL.

Synthesis infers a clock gate on every bank of at least 2 and at most 5 register bits that share one load enable. A wider bank is split into several such groups, each with its own gate, because the gate's drive and the library's fanout limit allow no more. Before the clock tree is built, the layout joins the gates of one enable again where together they clock more than 16 flops: one gate stays, every flop of the enable hangs on its output, and the tree builder builds leaf buffers behind it, as it does behind a MAC group's gate. Such a branch is balanced as a whole, and its leaf buffers stop with the gate. The rule applies to hclk as well, where it finds few banks. The candidates, with their size in fdl_rev2, are:

==============  ================================================  =====
Unit            Banks                                             Flops
==============  ================================================  =====
u_ingress       sample banks current_a, current_b, voltage_a,       576
                voltage_b
u_combiner      wave_banks                                          576
u_history       SRAM read captures                                  288
u_wave_former   write_data                                          288
u_egress        held words held_a, held_b                           288
u_coef          SRAM read captures                                  216
others          smaller banks, u_core_regs.tau (54) the largest     409
Total                                                             2,641
==============  ================================================  =====

The SRAM read captures are gated too, since their enable is a registered flag (``capture``, set in the cycle of the access) and so reaches the gate a whole cycle ahead. Note that the coefficient captures load in 504 of the 640 cycles of a workload step (79%), just under the 81% at which a 5-bit gate stops paying, so their gates save little. The history captures load in 167 cycles of a step (26%), and the ingress sample banks once a step.

These banks keep their clock ungated:

* banks without a load enable, 956 flops, the largest being u_combiner.inputs (384), u_coef.taps (216), u_combiner.sums (140) and u_history.samples (96), because a gate there needs an enable in the RTL, which stays as revision 2's,
* the MAC group banks behind each group's gate (``u_group.u_gate``), which keep their enable multiplexers, so that no gate stands in series behind another (Design review, R18),
* single-bit registers, which are narrower than the least width below.

The twelve gates of the RTL stay as they are, one per MAC group and one per SRAM.

Minimum bank width
~~~~~~~~~~~~~~~~~~

A gate costs energy at its CLK pin in every cycle, and saves the clock energy of its flops in the cycles in which its enable is off. We read the typical Liberty, which sign-off's power run uses, at the 0.0966 ns slew index, and interpolate linearly between its load indices. The gate's load is taken as 15 fF, which is five flop clock pins (14.7 fF) and a short wire, and a leaf buffer's as 35 fF (eight clock pins and their wire). The GCLK entry grows by only 2% from 15 fF to 23.4 fF, so the share of wire matters little. Energies are per cycle, rise and fall added, and a clock pin of capacitance C costs C x (1.2 V)^2 a cycle.

=========================================  ===================================  ========
Term                                       Liberty entry                        fJ/cycle
=========================================  ===================================  ========
sg13g2_slgcp_1, CLK pin, every cycle       CLK internal power (7.33 + 7.22)        14.55
sg13g2_slgcp_1, CLK pin, every cycle       CLK capacitance 4.98 fF                  7.17
sg13g2_slgcp_1, GCLK edges while open      GCLK internal power from CLK, 15 fF     14.43
sg13g2_sdfrbpq_1, clock pin, per flop      CLK internal power, !SCE, D = Q          21.11
sg13g2_sdfrbpq_1, clock pin, per flop      CLK capacitance 2.94 fF                  4.23
sg13g2_buf_8 leaf, one eighth, per flop    X internal power from A at 35 fF,       10.58
                                           A capacitance 8.57 fF
=========================================  ===================================  ========

The flop's clock pin is read with the data held, as it is in a cycle in which the enable is off, and is the mean of Q = 1 (21.42 fJ) and Q = 0 (20.81 fJ). A flop thus saves 35.93 fJ in every cycle in which its gate is closed. A gate over n flops whose enable is on in a share p of the cycles pays for itself when

  n x (1 - p) x 35.93 fJ  >=  21.72 fJ + p x 14.43 fJ.

===============  ================  ======================
Enable on-share  Break-even width  Least width
===============  ================  ======================
10%              0.72              1
50%              1.61              2
90%              9.66              10, none within 5 bits
===============  ================  ======================

Read the other way, a gate of 1, 2, 3, 4 or 5 bits costs power once its enable is on in more than 28%, 58%, 70%, 77% or 81% of the cycles. We set the least at 2 bits, the width for an enable on half the cycles, rounded up. The most of 5 bits comes from the clock-pin transition below.

The flops' share of the leaf buffer is counted only in closed cycles here, and the gate carries no share of its own. If the gate is counted as the leaf buffer of its bits instead, with their share saved in every cycle and one share charged to the gate, the break-even widths are 1.0, 1.7 and 3.5 bits, and the least stays at 2. Left out are the wire between leaf and flops and the tree above the leaf, which would add to the saving, and the GATE pin and the enable multiplexers that a gate replaces, which depend on how often the enable changes rather than on how long it is on. The gate's leakage (0.42 nW) comes to 0.003 fJ a cycle.

Gate cell and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Every inferred gate is an sg13g2_slgcp_1, the only clock gate of the kit's library with a test enable, at drive 1.

=====  ========================================================================
Pin    Connection
=====  ========================================================================
CLK    a leaf of the ungated clk tree (hclk tree for an hclk bank)
GATE   the bank's load enable
SCE    scan_en, tied low by synthesis and connected by the layout's scan step
GCLK   the clock pins of at most five flops, or the leaf buffers of a joined enable
=====  ========================================================================

In mode shift scan_en is high, so every gate is open and shift clocks every flop. In mode func the gate follows the load enable alone.

A gate of a small bank stands on a leaf of the ungated tree, in place of the leaf buffer that would otherwise clock its bits. A joined gate stands higher in the ungated tree, with leaf buffers of its own. No gate is placed behind a MAC group or SRAM gate, so the deepest branch of the tree, that of the group registers, gains no second gate. A gate drives at most five flops, or leaf buffers, which keeps its output transition within the 150 ps that sign-off allows at clock pins at the typical corner. On eight flops and 70 um of wire it reaches about 146 ps (Design review, R20).

In the first layouts the gated port registers came late against the rest of the tree, most at the slow corner, where the gate's delay grows more than a buffer's. Two steps hold them to fdl_rev2's arrival (Design review, R19). Joining the gates of one enable lets the tree builder balance their branches with the rest. After routing, where the port registers' mean arrival still lies late at the slow corner, gates in front of the latest of them are moved, one at a time, to a net of the ungated tree nearby whose clock arrives up to 0.25 ns earlier, while the fast corner stays within the limit. The run record of fdl_lp gives the trials.

Derivative fdl_g3
-----------------

fdl_g3 is revision 2 built at GROUPS = 3 for a second chip of the simulator, whose solver steps every 4 us, which is 512 cycles of ``clk``. Its function and registers are those of fdl_rev2, and its ID reads 0x46440203 (revision 0x02, GROUPS 3). The released levels fdl, fdl_eco, fdl_rev2 and fdl_lp are not changed by it.

Its sources are revision 2's patched copy with the derivative's patches on top. These set GROUPS to 3, register the COEF read-back (below), give the bench's workload run a pace and its overflow case a length by GROUPS, and point the reference model's self-checks at the cases for three groups. Synthesis gates the clock as for fdl_lp, on banks of 2 to 5 bits with sg13g2_slgcp_1 and scan_en on the test enable. The layout has a floorplan of its own, which is given with its sizes and margins in the Floorplan document.

Groups and bands
~~~~~~~~~~~~~~~~

Each of the three groups owns two sources and reads only their two history memories, and each has its own coefficient bank. A group and its memories form a band:

=====  =====  =======  ================  ===============================
Band   Group  Sources  History memories  Coefficient bank
=====  =====  =======  ================  ===============================
A      0      0, 1     0, 1              0, low and high
B      1      2, 3     2, 3              1, low and high
C      2      4, 5     4, 5              2, low and high
=====  =====  =======  ================  ===============================

The twelve SRAMs stand in six rows of two. From the top these are coefficient bank 0, history 0 and 1, history 2 and 3, coefficient bank 1, coefficient bank 2, and history 4 and 5. Each band lies between its group's coefficient bank and its history pair, and the spine runs along the west edge, as in fdl. No history or coefficient word leaves its band. Coefficient bank g holds the 336 words of group g at addresses 0 to 335.

Each SRAM has its own clock gate, as does each MAC group, so the RTL has fifteen gates.

Cycle budget at GROUPS = 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline is that of GROUPS = 2 (section Cycle budget at GROUPS = 2). Only the tail is one cycle shorter, because a group issues two k = 0 taps instead of three. The latency is therefore 16 cycles. A step takes 168 x 2 = 336 words, the 7-cycle pause for the snapshot and the same 9 cycles of fill, drain and history writes, which is 352 cycles. After a run start, ``sol_in_ready`` rises for beat 3 of step 0 at most 880 cycles after the address phase of the CTRL write that starts the run, with beats 0 to 2 held.

The base's step limit of 600 leaves 40 cycles of its 640-cycle step. fdl_g3 keeps the same margin, so ``sol_in_ready`` must rise for beat 3 within 512 - 40 = 472 cycles. Sign-off holds both goals, and the record run of fdl_g3 gave:

==============  =====  ======
Figure          Goal   Result
==============  =====  ======
step_cycles     472    352
latency_cycles  24     16
==============  =====  ======

The derivative's bench has a pace, 512 cycles unless ``+pace=N`` sets another. The workload run sends beat 3 of a step no earlier than the pace after the last one, and the bench's own step limit is the pace less 40 cycles unless ``+step_limit=N`` is given, so 472 in every run of fdl_g3 and 600 at the base's 640. The accumulator-overflow case of ``test=limits`` sends 144 x GROUPS / 6 full-scale steps, which is 48 at GROUPS = 2 and 72 at GROUPS = 3. A lane sums two sources at three groups, and in 48 steps it did not wrap.

Coefficient read-back
~~~~~~~~~~~~~~~~~~~~~

A host read of the COEF window passes two more registers than at the other levels. Each bank registers the requested field beside its memories, and the requested bank is then picked into a second register. Bank and field are held from the request to the completion, which comes six ``clk`` cycles after the request instead of four. On the AHB side the wait grows by these two cycles (15.6 ns), which is less than one ``hclk`` cycle.

Without these registers the read-back mux spans the height of the core. In the first placement of the derivative it failed setup by 1.403 ns at the slow corner, on the path from ``u_core_regs.coef_request_field`` to ``u_core_regs.host_rdata``. With the two registers the worst setup after placement is +0.111 ns. The trials are in the run record Derivative fdl_g3, section Placement trials.

Size
~~~~

Synthesis at GROUPS = 3, with revision 2, the read-back registers and clock gating, gives:

==================  =======  ==========
Kind                Cells    Area (um2)
==================  =======  ==========
Flops               11,994
Clock gates         564
Buffers             3,466
Inverters           9,703
Logic               84,147
Standard cells      109,876  1,540,887
SRAMs               12       1,801,229
==================  =======  ==========

The standard-cell total includes two tie cells, and the clock gates include the fifteen of the RTL. The count is 5% under the 115,864 cells of revision 1 without gating at GROUPS = 3, and 45% over the 76,007 of fdl_lp's gated netlist at GROUPS = 2.

The locked ceiling is 232,000 cells, twice the estimate. That ceiling does not bound what sign-off can run, because sign-off fits about 150,000 synthesized cells at 130 nm on the machines that run it. The derivative's count is therefore reported against 150,000, and stands at 73% of it.

Spare cells
~~~~~~~~~~~

Islands of spare cells stand on a regular pitch over the standard-cell area, taking about 0.5% of the cell area. Each island holds two inverters (sg13g2_inv_1), a NAND2, a NOR2, a mux (sg13g2_mux2_1), a buffer (sg13g2_buf_1) and a scan flop. The inputs of the logic cells are tied and their outputs left open, so they take no part in the function. The flop's data input is tied, its clock comes from a nearby leaf of the ungated ``clk`` tree, and it is stitched into one of chains 0 to 14. It therefore shifts in mode shift like any other flop of its chain, and captures a constant. Pitch and count are given in the Floorplan document.

Scan and constraints
~~~~~~~~~~~~~~~~~~~~

Scan keeps 16 chains, with chain 15 on ``hclk`` alone and the spare flops in chains 0 to 14.

The constraints are those of fdl_lp: 60 ps hold uncertainty at the slow and the fast corner, 0.8 ns transition on data nets, 0.5 ns at every pin of the clock tree (checked by the project), and 150 ps at clock pins at the typical corner (checked by sign-off). Port timing is that of the released levels.

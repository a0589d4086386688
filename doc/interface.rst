Interface
=========

The unit has three interfaces: the solver ingress and egress links on the core clock ``clk``, the AHB-Lite slave on the fabric clock ``hclk``, and the test ports. Outputs come from registers, apart from ``sol_out_data``, which selects between two held beats and is zero while no beat is valid, and ``scan_out``, which is gated by ``scan_en``. The two revisions of the unit differ only in the register map, as given under Revisions.

Ports
-----

=================  ====  =====  =========  =========================================================
Port               Dir   Width  Clock      Use
=================  ====  =====  =========  =========================================================
clk                in    1      .          Core clock, 128 MHz (7.8125 ns)
rst_n              in    1      async      Core reset, active low, synchronized inside
sol_in_valid       in    1      clk        Ingress beat valid
sol_in_ready       out   1      clk        Ingress beat accepted when valid and ready are high
sol_in_data        in    144    clk        Six 24-bit samples, conductor c at [24c+23:24c]
sol_in_last        in    1      clk        High on the fourth beat of a step
sol_out_valid      out   1      clk        Egress beat valid
sol_out_ready      in    1      clk        Egress beat taken when valid and ready are high
sol_out_data       out   144    clk        Six 24-bit history currents, conductor d at [24d+23:24d]
sol_out_last       out   1      clk        High on the second beat of a step
hclk               in    1      .          AHB fabric clock, 50 MHz, asynchronous to clk
hresetn            in    1      hclk       AHB reset, active low, released synchronously to hclk
hsel               in    1      hclk       AHB-Lite slave select
haddr              in    16     hclk       Byte address
htrans             in    2      hclk       Transfer type (IDLE, BUSY, NONSEQ, SEQ)
hwrite             in    1      hclk       Write when high
hsize              in    3      hclk       Transfer size, only 3'b010 (32 bits) is legal
hwdata             in    32     hclk       Write data
hready             in    1      hclk       Previous transfer complete on the bus
hreadyout          out   1      hclk       Slave ready
hresp              out   1      hclk       0 OKAY, 1 ERROR
hrdata             out   32     hclk       Read data
test_mode          in    1      static     1 in scan test, bypasses the reset synchronizers
scan_en            in    1      static     1 in scan shift, test enable of every clock gate
scan_in            in    16     shift      Scan chain inputs
scan_out           out   16     shift      Scan chain outputs
=================  ====  =====  =========  =========================================================

hburst, hprot and hmastlock are not inputs, because the slave's behaviour does not depend on them.

Numbers
-------

Samples, currents and waves are 24-bit two's complement integers in the solver's scaling. Taps are 18-bit two's complement with 16 fraction bits, so a tap of ``0x10000`` is 1.0. Steps are counted from the run start, the first step being step 0.

Solver ingress
--------------

A step is four beats, in this order:

====  ====================  ===========
Beat  Content               sol_in_last
====  ====================  ===========
0     v[A][0..5](n)         0
1     i[A][0..5](n)         0
2     v[B][0..5](n)         0
3     i[B][0..5](n)         1
====  ====================  ===========

A beat is transferred at a rising edge of ``clk`` with ``sol_in_valid`` and ``sol_in_ready`` both high. The solver may lower ``sol_in_valid`` before the beat is taken. ``sol_in_ready`` never depends on ``sol_in_valid`` in the same cycle.

``sol_in_ready`` is low while the core is in reset, while the run is stopped, and while a run is stopping. While running, beats 0 to 2 of a step are accepted whenever the ingress holding registers are free. They become free again at most 8 cycles after the previous step's beat 3, or a dropped beat, was accepted.

Beat 3 is accepted only when both of these hold:

* the array has finished the bulk of the step (after a run start, the history clear and the first bulk), and
* the egress register is empty, meaning that the previous step's two egress beats have been taken.

With beats 0 to 2 held, ``sol_in_ready`` therefore rises on the first cycle in which the unit can take beat 3. A solver may send a step early. Its last beat then waits, and the latency below counts from its acceptance.

Malformed steps
~~~~~~~~~~~~~~~

The unit counts beats. A step is malformed when ``sol_in_last`` is high on beat 0, 1 or 2, or low on beat 3.

* ``sol_in_last`` high on beat 0, 1 or 2: that beat is accepted and dropped together with the earlier beats of the step, STATUS.FRAME_ERR is set, and the next beat is beat 0.
* ``sol_in_last`` low on beat 3: the beat is accepted under the rules for beat 3 and dropped with beats 0 to 2, STATUS.FRAME_ERR is set, and the next beat is beat 0.

A dropped step writes no history, returns no currents and does not advance the step count. In revision 2 it adds one to DROPS. The array keeps the bulk it has finished, so the next well-formed step is computed as if the dropped one had never been sent.

Solver egress
-------------

For each accepted step n the unit returns h(n+1) in two beats:

====  ===================  ============
Beat  Content              sol_out_last
====  ===================  ============
0     h[A][0..5](n+1)      0
1     h[B][0..5](n+1)      1
====  ===================  ============

``sol_out_valid`` stays high and ``sol_out_data`` and ``sol_out_last`` stay stable until the beat is taken. While ``sol_out_valid`` is low, ``sol_out_data`` and ``sol_out_last`` are zero. The solver may hold ``sol_out_ready`` low for any time. The next step's beat 3 then waits, as above. ``sol_out_valid`` is low while the core is in reset.

Timing
~~~~~~

Cycle 0 is the rising edge of ``clk`` at which beat 3 of step n is transferred.

* Latency: with ``sol_out_ready`` high, the transfer of h[B](n+1) (``sol_out_last``) takes place at cycle 24 or earlier. The bench figure ``latency_cycles`` is the worst such cycle number over a run.
* Step time: with beats 0 to 2 of step n+1 held, ``sol_in_ready`` rises by cycle 600 or earlier, provided the egress beats of step n were taken. The bench figure ``step_cycles`` is the worst cycle at which that happens. At GROUPS = 2 it is 520.
* Step time at fdl_g3: the step is 512 cycles (4 us), and ``sol_in_ready`` rises by cycle 472 or earlier under the same conditions. At GROUPS = 3 ``step_cycles`` is 352.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is taken in its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Registers that live in the core domain are reached through the clock crossing. Away from resets, their accesses insert 8 to 10 wait states (``hreadyout`` low) for the round trip. At fdl_g3 a read of the COEF window waits two ``clk`` cycles more, at most 11 wait states. ERROR is the usual two-cycle response. ``hrdata`` is zero in every cycle except the one that completes a read with OKAY.

Every access is 32 bits wide and aligned. An access with ``hsize`` other than 3'b010 or with ``haddr[1:0]`` other than zero gets ERROR and changes nothing.

Register map
~~~~~~~~~~~~

=========  ==========  ======  ==============  =====================================================
Offset     Name        Access  Reset           Fields
=========  ==========  ======  ==============  =====================================================
0x0000     ID          RO      see fields      [31:16] 0x4644, [15:8] revision (0x01 in fdl and
                                               fdl_eco, 0x02 in fdl_rev2, fdl_lp and fdl_g3),
                                               [7:0] GROUPS (3 in fdl_g3, 2 in the others)
0x0004     CTRL        RW      0               [0] RUN
0x0008     STATUS      RO/W1C  0               [0] CORE_READY, [1] RUNNING, [8] ACC_OVF,
                                               [9] SAT, [10] FRAME_ERR
0x000C     STEPS       RO      0               [31:0] steps computed since the last run start
0x0010     TAU0        RW      2               [8:0] travel delay of source conductor 0, in steps
0x0014     TAU1        RW      2               as TAU0, conductor 1
0x0018     TAU2        RW      2               as TAU0, conductor 2
0x001C     TAU3        RW      2               as TAU0, conductor 3
0x0020     TAU4        RW      2               as TAU0, conductor 4
0x0024     TAU5        RW      2               as TAU0, conductor 5
0x0028     DROPS       RO      0               [15:0] malformed steps dropped since the last run
                                               start, revision 2 only
0x8000     COEF        RW      not reset       coefficient window, below
=========  ==========  ======  ==============  =====================================================

Unused bits read as zero and are ignored on write. Any other offset gets ERROR, and in revision 1 that includes 0x0028.

CTRL.RUN
  Writing 1 while the run is stopped starts a run: the ingress holding registers, the step count, both incident-wave banks and all six history memories are cleared, as is DROPS in revision 2, and the first bulk follows. Writing 1 while running changes nothing. Writing 0 while running requests a stop. Writing 0 while stopped changes nothing. A read returns the last value written since the core reset.

STATUS
  CORE_READY is 1 when the core domain is out of reset and its half of the crossing is ready. After rst_n rises it returns within 19 ``clk`` cycles plus 3 ``hclk`` cycles. It is read in the ``hclk`` domain without the core, like the rest of STATUS, from synchronized copies that lag the core by up to four ``hclk`` cycles. For 8 ``hclk`` cycles after hresetn rises, the copies can read zero. RUNNING is 1 from a run start until the stop has completed. ACC_OVF, SAT and FRAME_ERR are sticky. Writing 1 to one of them clears it. Writing STATUS needs the core.

ACC_OVF
  A lane accumulator left its 48-bit range. The accumulator wraps and the step goes on.

SAT
  A history current h, an incident wave q or a reflected wave w was saturated to 24 bits.

FRAME_ERR
  A malformed step was dropped.

DROPS
  Revision 2 only. Every event that sets FRAME_ERR adds one, whether FRAME_ERR is set already or not, and the count holds at 0xFFFF. Clearing FRAME_ERR leaves the count as it is. A run start and rst_n clear it, and hresetn does not.

Accesses that need the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access except a read of ID or STATUS needs the core. The outcome of each such access:

======================================================  ==========================================
Case                                                    Outcome
======================================================  ==========================================
CORE_READY is 0 when the transfer arrives               ERROR, nothing changes
Core reset asserted while the transfer waits            ERROR, the write is applied once or not
                                                        at all
Write to ID or STEPS                                    ERROR, nothing changes
Write to DROPS (revision 2)                             ERROR, nothing changes
Write to TAUj with a value outside 2 to 320             ERROR, nothing changes
Write to TAUj while RUNNING                             ERROR, nothing changes
Read of TAUj while RUNNING                              OKAY with the value
Read or write of the COEF window while RUNNING          ERROR, nothing changes
Offset in the COEF window that holds no tap             ERROR, nothing changes
======================================================  ==========================================

A transfer that completes within 2 ``clk`` plus 3 ``hclk`` cycles after rst_n falls can still end with OKAY. It was then executed before the reset.

RUNNING is judged in the core when the transfer reaches it. A write that arrives in the same cycle as the end of a stop is therefore accepted, and one that arrives in the cycle of a run start is refused.

Coefficient window
~~~~~~~~~~~~~~~~~~

Each 32-bit location holds one tap in bits [17:0], and reads return it sign-extended to 32 bits. Writes ignore bits [31:18]. The byte offset within the window is ``32 * W + 4 * d``, where d is the destination conductor (0 to 5) and W is the coefficient word (0 to 1007). Offsets with d = 6 or 7, or W above 1007, hold no tap.

With S = 6 / GROUPS sources a group, group g takes words ``W = 168 * S * g`` to ``168 * S * (g + 1) - 1``, in the order in which its schedule reads them. For local source s (source conductor j = S * g + s):

==============================  ==============================================
Word within the group           Tap
==============================  ==============================================
``144 * s + k``                 stored propagation tap 2H[d][j][k], k = 0 to 143
``144 * S + 23 * s + k - 1``    admittance tap Y[d][j][k], k = 1 to 23
``167 * S + s``                 admittance tap Y[d][j][0]
==============================  ==============================================

At GROUPS = 2 a group holds 504 words: 0 to 431 propagation, 432 to 500 admittance k = 1 to 23, and 501 to 503 admittance k = 0. At GROUPS = 3 (fdl_g3) a group holds 336 words: 0 to 287 propagation, 288 to 333 admittance k = 1 to 23, and 334 and 335 admittance k = 0.

Crossings and ordering
~~~~~~~~~~~~~~~~~~~~~~

The slave handles one transfer at a time, so AHB accesses take effect in bus order. An AHB write to a tap or a delay and a step on the solver link never meet, because such writes are refused while running. A stop and a solver beat can meet: the outcome is given under Run control.

Run control
-----------

The run is a core state, changed by CTRL writes.

* Run start (CTRL.RUN written 1 while stopped): RUNNING is 1 at once, the clear of 512 cycles runs, then the first bulk. Beats 0 to 2 of step 0 are accepted during the clear and bulk. Beat 3 waits for both, so the first step's latency is the same as every other step's.
* Stop (CTRL.RUN written 0 while running):

  - If beat 3 of a step has been accepted and that step's history currents are not yet in the egress register, the step is completed. Its currents are written to the egress register and returned as usual.
  - Otherwise, held beats are dropped at once, and the history clear or a bulk in progress is abandoned.
  - RUNNING falls only when that has happened, and ``sol_in_ready`` stays low until the next run start.
  - The egress register keeps a step that the solver has not taken yet. It is returned after the stop too.

* A run start clears what a stop left behind, apart from a step still in the egress register, which is returned before the new run's first step. Coefficients and delays are kept.

Resets
------

=========  ===============  ==============================================================
Reset      Minimum length   Clears
=========  ===============  ==============================================================
rst_n      16 clk cycles    run state, CTRL, STATUS flags, STEPS, DROPS (revision 2),
           and 100 ns       TAU0 to TAU5 (to 2), ingress, egress, array pipeline, core half
                            of the crossing
hresetn    4 hclk cycles    AHB slave, hclk half of the crossing
=========  ===============  ==============================================================

rst_n may be asserted and released at any time. Both edges reach the core registers through the synchronizer, just after a ``clk`` edge, so neither edge cuts an SRAM access or a clock-gate enable. SRAM contents are kept through both resets: a coefficient write is either done whole or not done. While rst_n is low and for 3 cycles after it rises, ``sol_in_ready`` and ``sol_out_valid`` are low.

hresetn follows AHB: it may be asserted at any time and is released synchronously to ``hclk``. The slave takes a transfer in the first cycle after hresetn rises. Until the core's half of the crossing has been seen again (at most 8 ``hclk`` cycles after hresetn rises), an access that needs the core waits with ``hreadyout`` low, then proceeds normally or gets ERROR if CORE_READY is 0.

A reset of one domain alone:

* hresetn alone: the core keeps running, and the solver links are not affected. A write that was waiting on the core is applied once or not at all, and is never repeated or applied with cleared data.
* rst_n alone: the AHB slave answers ERROR to every access that needs the core until CORE_READY is 1 again. A transfer that was waiting on the core ends with ERROR, or with OKAY as given under Accesses that need the core. No later transfer is answered with the result of an earlier one.

Test ports
----------

=========  ========  ===========================================================================
test_mode  scan_en   Mode
=========  ========  ===========================================================================
0          0         func, the functional mode
1          1         shift, scan shift at 25 MHz on clk and hclk
1          0         capture, not a timed mode
=========  ========  ===========================================================================

In shift every SRAM's A_MEN is held low, so shift never writes a memory, and every clock gate is open. Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``hclk`` domain. ``test_mode`` replaces the outputs of both reset synchronizers by the reset ports themselves.

Revisions
---------

Revision 1 is built at two levels with the same function: ``fdl``, the base layout, and ``fdl_eco``, a hold and transition ECO of it. Revision 2, level ``fdl_rev2``, is a functional ECO of fdl_eco that adds DROPS, and ``fdl_lp`` lays it out again for power. Ports, link timing, latency, step time, the other registers and the outcome of every other access are the same at these four levels.

``fdl_g3`` is revision 2 at GROUPS = 3, for a second chip whose solver steps every 4 us. It has the ports, link timing, latency limit and registers of fdl_rev2. It differs in the GROUPS field of ID, the coefficient layout of three groups, the step time and the wait of a COEF read, as given in the sections above.

===========  ========  ==========  =============================================
Level        Revision  ID          Registers
===========  ========  ==========  =============================================
fdl          1         0x46440102  ID, CTRL, STATUS, STEPS, TAU0 to TAU5, COEF
fdl_eco      1         0x46440102  as fdl
fdl_rev2     2         0x46440202  as fdl, and DROPS at 0x0028
fdl_lp       2         0x46440202  as fdl_rev2
fdl_g3       2         0x46440203  as fdl_rev2
===========  ========  ==========  =============================================

A read of ID does not need the core, so software can tell the revisions apart while the core is in reset.

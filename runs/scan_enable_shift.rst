scan_en timed in shift
======================

Up to e60377b scan_en was a case constant in both modes, 0 in func and 1 in shift. Its tree of about 1,300 buffers to 8,868 pins (every scan flop's SCE, every clock gate's test enable, and the sixteen scan_out gates) was therefore timed nowhere, nor the race between a scan_en edge and the shift clock at the fast corner.

Change
------

Mode shift now leaves scan_en free and times it as an input under the shift budget, 10 ns late and 0 ns early against the mean clock arrival, as the locked port limits give. test_mode stays a constant: it is set before a test and held through it.

The first try gave it a budget against clk alone. On the clean rebuild's layout that failed one path by 21 ns::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[15] (output port clocked by hclk)
     -21.25   slack (VIOLATED)

scan_en reaches the hclk flops and the scan_out[15] gate too, and the bound of one core period that the SDC puts on every clk to hclk path (for the functional crossings) took it. scan_en now gets the same budget against hclk as well, so each domain's pins are timed against their own clock. A second try cut the paths from the other clock with a false path, and sign-off's early check failed it (``crossings/shift: clk to hclk: no bound on the paths to u_ahb.cmd_addr[10]$_DFFE_PP_/SCE ... and 8761 more``), since a crossing needs a bound. Those paths now get one shift period (``set_max_delay -ignore_clock_latency 40``), the time the tester holds scan_en, and the early check passes. On run28 the worst such path, scan_en to scan_out[11], has +13.9 ns.

The clock tree stage checks scan_en hold in mode shift at the fast corner before the timing repair and would put delay cells at the root, behind the port buffer, rather than let the repair pad thousands of leaves. On run25 the worst was +0.733 ns and no cell was needed.

Result
------

On run28, extracted, one corner a session (worst three endpoints at each, in ns):

=======  =====  =================================  ==========================================
Corner   Check  Worst endpoints                    Slack
=======  =====  =================================  ==========================================
slow     setup  scan_out[11], [10], [9]            +13.955, +14.054, +14.674
slow     hold   tau[38], voltage_a[101], ... SCE   +1.249, +1.378, +1.384
fast     setup  scan_out[10], [11], [9]            +17.549, +17.600, +17.801
fast     hold   tau[38], voltage_a[101], ... SCE   +0.424, +0.440, +0.443
=======  =====  =================================  ==========================================

hclk's scan-enable pins have at least +2.0 ns of hold at slow and +0.7 ns at fast. Sign-off's slack check times scan_en in mode shift from now on and passes on run27 and run28. No hold cell sits on the scan_en tree.

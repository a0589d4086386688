Extracted timing
================

Run run6 was the first to route clean (no router violation, no antenna violation). Its global-route estimate gave a setup WNS of +0.194 ns, but the extracted parasitics of the final layout gave -1.419 ns and -150.9 ns TNS at the slow corner, and the clock-slew check failed at 0.828 ns.

Failing paths
-------------

=================================  =========  ==================================================
Endpoints (run6, worst 400)        Count      Worst slack (ns)
=================================  =========  ==================================================
MAC group partial registers        170        -0.805
wave former write data             121        -0.794
combiner incident-wave banks       65         about -1.4
combiner sums                      19         -1.419
others (history, core registers)   25         about -0.6
=================================  =========  ==================================================

The worst path ran from ``u_combiner.inputs[179]`` in band A, at x = 1917 um, to ``u_combiner.sums[199]`` in band B, at x = 1449 um. The combiner had followed the lanes into the bands, and its adder's inputs went around the history rows 0 to 3 through the spine, about 2.5 mm, through six inverters of 0.11 to 0.15 pF load each. Its launch clock also came 0.53 ns late, because the level-2 clock buffer ``clkbuf_2_2_0_clk`` saw 0.83 ns of slew at its input.

Cause
-----

Every stage before extraction estimated wire parasitics from the technology LEF, which gives 0.49 ohm/um and about 0.09 fF/um on Metal2 to Metal4. The platform's layer values, fitted to extraction, are 2.1 ohm/um and 0.17 fF/um. Placement, repair and the clock tree therefore saw long wires as four times faster than they are, spaced their buffers too far apart and let a unit spread over the core.

Attempts
--------

* Run run7: buffers at most 150 um apart in the clock tree. The tree grew to 6.3 ns of insertion delay and the SRAM clock gates moved up 36 levels. Dropped.
* Runs run8 to run13: the combiner and egress kept in a 400 um wide region of the spine between the band mouths, with the clock on Metal4 and Metal5, then on all layers, and a buffer distance of 0 or 400 um. The placer kept every other cell out of the region, packed the rest of the spine and band C, and the global route overflowed by about 10,000 tracks with about 3,000 edges short of tracks. Dropped.
* Run run14 onwards: placement, repair, the clock tree and every later stage read the platform's fitted layer values before they estimate a wire.

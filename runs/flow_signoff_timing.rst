The flow's timing matched to sign-off
======================================

On the clean rebuild of e60377b the flow's extracted report read setup +0.026 ns and hold +0.109 ns, where sign-off read +0.237 ns and +0.133 ns on the same layout. The ECO revision is built in the flow and judged by sign-off, so the two must agree.

Causes
------

The same layouts were timed three ways in the router's timer, each compared with sign-off's slack check. Three causes were found, in order of size.

* **Cell Liberty.** The flow read the kit's cell Liberty (revision 0.1.4) and sign-off reads the flow platform's (0.1.3). Their delays differ. On the clean rebuild's layout and parasitics, with both corners loaded as in the flow, the kit's views read func slow setup +0.026 ns and fast hold +0.109 ns, the platform's +0.229 ns and +0.133 ns. The SRAM views are another matter: the platform's copy gives the output load limit as the string "6.4e-14", read as picofarads, so every SRAM output breaks it (run24, where the flow read it). Sign-off mends that line in its own copy, which then equals the kit's SRAM Liberty.
* **Extraction.** The flow extracted with the router's own command, sign-off with the open tools' from the DEF, with the same rules and via resistances. On run25 that alone moved setup by up to 25 ps (shift, slow).
* **Port budgets.** The constraints place the port delays on the register nearest the mean clock arrival. With both corners in one session, and the constraints read before the parasitics, the flow picked another register than sign-off does at each corner alone. On run25 this put the fast corner's input paths 37 ps off.

Fix
---

* The flow times with the platform's cell views and the kit's SRAM views (``flow/flow.mk``). Synthesis keeps the kit's cell views, so the netlist and its figures are unchanged.
* The final stage extracts in the open tools from the DEF (``flow/extract.tcl``) with the technology LEF's via resistance, as sign-off does, and writes the slow and fast SPEF from it.
* ``flow/final_report.tcl`` times each corner and mode in a session of its own, parasitics first and constraints after, and ``final.rpt`` joins the four.

The routed repair stage still extracts with the router's command, because it must edit and re-time the database in one session.

Result
------

Worst slack on run25, in ns. "Before" is the flow's report with the platform's cell views already in, the router's extraction and both corners in one session. Sign-off is ``signoff run --only electrical,slack`` on the same layout.

=====  ======  ============  ===========  =========  ===========  ==========  ========
Mode   Corner  Setup before  Setup after  Sign-off   Hold before  Hold after  Sign-off
=====  ======  ============  ===========  =========  ===========  ==========  ========
func   slow    +0.011        +0.022       +0.023     +0.251       +0.254      +0.255
func   fast    +3.137        +3.101       +3.101     +0.094       +0.087      +0.086
shift  slow    +5.592        +5.567       +5.567     +0.251       +0.254      +0.255
shift  fast    +6.940        +6.946       +6.946     +0.094       +0.087      +0.086
=====  ======  ============  ===========  =========  ===========  ==========  ========

On run27 the report and sign-off again agree within 1 ps in every mode and corner (setup +0.229 ns flow, +0.230 ns sign-off; hold +0.103 ns both). The typical corner is timed by sign-off alone.

Release build
-------------

The release build of commit 6b30b87, in ns. The flow's column is ``final.rpt`` of the final stage, sign-off's the whole ``signoff run signoff/fdl.toml --record`` on the same layout.

=====  ======  ==========  =========  =========  =========
Mode   Corner  Setup flow  Sign-off   Hold flow  Sign-off
=====  ======  ==========  =========  =========  =========
func   slow    +0.173      +0.172     +0.280     +0.279
func   fast    +2.793      +2.793     +0.099     +0.099
shift  slow    +5.617      +5.617     +0.280     +0.279
shift  fast    +6.935      +6.935     +0.099     +0.099
=====  ======  ==========  =========  =========  =========

The two agree within 1 ps in every mode and corner. On the ECO revision the flow's final report read setup +0.112 ns and hold +0.094 ns at 60 ps, and sign-off +0.111 ns and +0.094 ns.

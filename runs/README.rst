Runs
====

Each row is one run of the flow that decided something. Timing is at SS in
the functional mode with 5% on-chip variation; before the clock tree it uses
ideal clocks. Area is the standard-cell area without the 14,620 um2 of
macros. A dash means the stage was not reached or the figure was not
measured. Rows 020 on are the 1.1 GHz grade at a period of 909 ps, with
sign-off's timing, except rows 024 and 028, which give the flow's own
report (row 028 its worst over the modes, in the memory-test mode), and
row 027, which gives release 1.3's figures.

``signoff.csv`` is generated: the sign-off command writes it with
``--record`` (run 008 for the block, run 017 for ECO 1, run 022 for the
1.1 GHz grade, run 025 for ECO 2, run 029 for release 1.4, run 034 for
release 1.5), and later runs
compare their figures with it.

====  ===========================  =======  ==========  ========  =========  ========  =====  ===========  ===================
Run   Stage reached                QUEUES   WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Record
====  ===========================  =======  ==========  ========  =========  ========  =====  ===========  ===================
001   synthesis                    48-80    --          --        --         --        --     7,431-8,547  001-trial-synthesis
002   detailed placement           64       -16.0       -974      --         --        --     8,932.6      002-first-placement
003   GDS; sign-off timing         48       -49.2       -4,560    +13.9      0         0      9,041.7      003-first-route
004   whole sign-off of run 003    48       -49.2       -4,564    +13.9      0         1,615  9,041.7      004-first-signoff
005   detailed placement (CI)      48       +25.9       0         --         --        --     8,811.0      005-registered-ports
006   GDS, views, own checks       48       +21.1       0         +16.0      0         --     see record   006-grid-and-final-layout
007   sign-off timing of run 006   48       +23.0       0         +12.0      0         --     see 006      007-frozen-layout-timing
008   whole sign-off of run 006    48       +23.0       0         +12.0      0         0      9,532.2      008-whole-signoff
009   make signoff, clean clone    48       +23.0       0         +12.0      0         0      9,532.2      009-clean-make-signoff
010   make signoff, new tests      48       +23.0       0         +12.0      0         0      9,532.2      010-final-make-signoff
011   GDS, sign-off timing         48       +22.6       0         +13.4      0         --     see 012      011-closure-layout
012   make signoff, record fails   48       +22.6       0         +13.4      0         0      9,544.3      012-closure-rehearsal
013   whole sign-off, record       48       +44.7       0         +15.7      0         0      9,580.1      013-closure-record
014   make signoff, release cand.  48       +44.7       0         +15.7      0         0      9,580.1      014-release-make-signoff
015   release run (--release)      48       +44.7       0         +15.7      0         0      9,580.1      015-release
016   ECO 1 on release 1.0         48       +35.0       0         +12.3      0         0      see 017      016-eco1-layout
017   whole sign-off of ECO 1      48       +43.7       0         +15.7      0         0      9,582.9      017-eco1-signoff
018   make signoff, both configs   48       +43.7       0         +15.7      0         0      9,582.9      018-release-1.1-make-signoff
019   make signoff; --release      48       +43.7       0         +15.7      0         0      9,582.9      019-release-1.1
020   grade: route; sign-off time  48       +30.8       0         +15.3      0         --     --           020-1g1-trial
021   grade: three routed layouts  48       +22.7       0         +15.3      0         --     9,749.5      021-1g1-spares-and-margin
022   grade: whole sign-off        48       +22.7       0         +15.3      0         0      9,749.5      022-1g1-signoff
023   grade: release run (1.2)     48       +22.7       0         +15.3      0         0      9,749.5      023-release-1.2
024   ECO 2 on the grade (flow)    48       +20.0       0         +13.4      0         0      see 025      024-eco2-layout
025   ECO 2: whole sign-off        48       +23.5       0         +15.3      0         0      9,749.5      025-eco2-signoff
026   make signoff, four levels    48       +23.5       0         +15.3      0         0      9,749.5      026-release-1.3-make-signoff
027   release 1.4: plan            48       +23.5       0         +15.3      0         0      9,749.5      027-vt-plan
028   release 1.4: swap (flow)     48       +9.8        0         +16.4      0         0      see 029      028-vt-swap
029   release 1.4: sign-off twice  48       +11.0       0         +16.1      0         0      9,749.5      029-vt-signoff
030   make signoff, five levels    48       +11.0       0         +16.1      0         0      9,749.5      030-release-1.4-make-signoff
031   make signoff, five, exit 0   48       +11.0       0         +16.1      0         0      9,749.5      031-release-1.4-make-signoff-whole
032   defined workload, misses     48       +11.0       0         +16.1      0         0      9,749.5      032-defined-workload
033   release 1.5: RTL repair      48       --          --        --         --        --     --           033-rtl-repair
034   release 1.5: sign-off        48       +41.8       0         +11.1      0         0      9,690.1      034-release-1.5-signoff
035   make signoff, clean, exit 0  48       +41.8       0         +11.1      0         0      9,690.1      035-release-1.5-make-signoff
====  ===========================  =======  ==========  ========  =========  ========  =====  ===========  ===================

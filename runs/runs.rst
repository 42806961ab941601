Runs
====

One row per run that decided something. Slack is the worst of every clock at the slow corner in
functional mode, with estimated wires unless the stage says otherwise, and hold is at the fast
corner. The RTL column gives the commit of the inputs; the runs from placement 3 on used RTL edits
that had not been committed yet, named here by the first digits of their diff.

=========  ===============  ========  =========  ========  ========  =====  ============  =====================
run        stage reached    WNS (ns)  TNS (ns)   hold      overflow  DRC    area (um2)    inputs
=========  ===============  ========  =========  ========  ========  =====  ============  =====================
synth-1    synthesis        -         -          -         -         -      -             e526d51, af63e48
place-1    placement        -3.939    -222.75    -0.189    -         -      1,875,239     e526d51
place-2    placement        -3.807    -38.11     0.109     -         -      1,868,208     e526d51
cts-1      tree, stopped    -         -          -         -         -      -             e526d51
place-3    placement        -3.811    -49.64     0.114     -         -      1,893,577     e526d51 + 31fd975d
cts-2      tree, stopped    -         -          -         -         -      -             e526d51 + 31fd975d
cts-3      tree and repair  -4.981    -46.0      -1.937    -         -      -             e526d51 + RTL edits
place-4    placement        -3.811    -32.72     0.113     -         -      1,900,417     af63e48
cts-4      clock check      -2.175    -117.86    0.079     88,956    -      1,941,808     dd5867b + RTL edits
place-5    placed, undone   -3.825    -54.11     0.107     70,544    -      1,892,773     dd5867b + RTL edits
cts-5      clock check      -3.647    -145.48    0.074     -         -      1,955,739     dd5867b + RTL edits
cts-6      clock check      -2.175    -120.77    0.079     -         -      1,948,136     dd5867b + RTL edits
gr-1       global, stopped  -         -          -         103,590   -      -             dd5867b + RTL edits
place-6    placement        -3.811    -32.72     0.113     48,287    -      1,900,417     af63e48
cts-7      check failed     -1.667    -19.48     0.079     -         -      1,953,699     af63e48
gatesim-1  gate simulation  -         -          -         -         -      -             47bfb65 + synthesis edit
place-7    placement        -3.829    -32.73     0.104     5,710     -      1,902,983     aece208
cts-8      tree, scratch    -0.137    -          -         8,599     -      -             aece208 + tree settings
place-8    placement        -3.765    -33.32     0.045     2,064     -      1,904,271     8ed75e5
cts-9      tree and repair  -4.536    -73.01     -0.863    5,259     -      2,005,114     7c20e34
gr-2       global route     -4.597    -102.19    -0.867    0         -      -             c702777
route-1    routed, GDS      -4.540    -510.59    -0.936    0         0      2,006,436     ee4e613
signoff-1  whole sign-off   -3.646    -928.8     -0.1025   0         0      2,006,436     ee4e613
cts-10     tree and repair  -4.864    -106.48    -1.248    -         -      2,003,290     f8b6c93 + flow edits
place-9    placement        -3.765    -33.32     0.045     -         -      1,909,731     7ce674a
cts-11     tree and repair  -4.826    -45.97     -2.920    -         -      2,000,574     7ce674a
gr-3       global route     -4.837    -61.36     -2.987    0         -      2,013,926     7ce674a
route-2    routed, GDS      -4.776    -62.67     -2.902    0         0      2,014,231     7ce674a
eco-1      eco, not used    -4.783    -233.84    -2.923    -         0      2,014,837     7ce674a
signoff-2  whole sign-off   -0.601    -21.4      -0.875    0         0      2,014,231     7ce674a + 53c1aef
route-3    slack, design    -0.860    -13.93     -0.025    0         -      2,014,498     c233886
eco-2      slack, design    -0.188    -0.194     0.051     0         0      2,016,281     route-3 + eco edits
signoff-3  whole sign-off   -0.188    -0.194     0.051     0         0      2,016,281     fea21bf
clean-1    make signoff     -0.860    -13.93     -0.025    0         0      2,014,498     7db9d37, clean clone
eco-3      final reports    -0.063    -          0.046     0         0      -             fea21bf + eco trial
eco-4      final reports    -1.951    -          0.054     0         0      -             fea21bf + eco trial
clean-2    make signoff     -0.188    -0.194     0.051     0         0      2,016,281     56a1513, 0fce530 from eco
so-gclk    clocks, slack    -0.188    -0.194     0.051     -         -      2,016,281     clean-2 + group clocks
eco-5      slack, design    0.059     0          0.047     0         0      2,016,450     clean-2 + second round
signoff-4  whole sign-off   0.059     0          0.047     0         0      2,016,450     ac30b3c
clean-3    final, partial   -0.038    -0.050     0.018     0         0      2,017,757     ad57a65, clean clone
place-10   placement        -3.886    -34.39     0.078     -         -      1,901,207     73dd1c2
cts-12     global, trial    -4.854    -45.97     -3.020    0         -      2,016,076     ad57a65 + flow edits
clean-4    whole sign-off   0.151     0          0.052     0         0      2,007,015     8ba122e, clean clone
eco-6      slack, design    0.152     -          -         -         0      -             clean-4 + 1e153b7 trial
cts-13     tree, trial      -4.859    -41.87     -2.806    -         -      1,991,878     b46420e
clean-5    whole sign-off   0.015     0          0.050     0         1      2,009,236     b46420e, clean clone
fill-1     whole sign-off   0.015     0          0.050     0         0      2,009,236     clean-5 + 8d6eb08 gds stage
clean-6    eco (cut off)    -         -          -         -         -      -             8d6eb08, clean clone
clean-7    whole sign-off   0.015     0          0.050     0         0      2,009,236     624f13f, clean clone
base-8     1.0 to GDS       0.015     -          0.050     -         -      -             1.0 flow of 624f13f
eco1-1     ECO repair, err  -         -          -         -         -      -             7a3e774 draft
eco1-2     ECO to GDS       -0.495    -0.51      0.050     -         -      -             7a3e774 draft
eco1-3     ECO final        -0.152    -0.15      0.050     -         -      -             7a3e774 + copies
eco1-4     ECO final        -0.019    -0.02      0.050     -         -      -             b942056 draft
eco1-5     ECO, nets open   0.044     0          0.050     -         -      -             b942056
eco1-6     ECO repair, err  -1.606    -2.81      -         -         -      -             b942056 + guides
eco1-7     ECO repair       -0.690    -1.10      0.050     -         -      -             b942056 + patch edits
eco1-8     ECO sign-off     -1.128    -2.071     0.050     -         0      -             2aef0e7
eco1-9     ECO, partial     -1.754    -3.764     0.050     -         -      -             d051d42
eco1-10    ECO final        -1.186    -2.53      0.050     -         -      -             d051d42 + patch edits
eco1-11    ECO final        -0.060    -0.06      0.050     -         -      -             79cbc98
clean-8    whole sign-off   -0.060    -0.060     0.050     0         0      2,014,053     79cbc98, clean clone
eco1-12    ECO final        0.102     0          0.050     -         -      -             5603e2f
clean-9    whole sign-off   0.102     0          0.050     0         0      2,014,115     5603e2f, clean clone
eco1-13    ECO sign-off     0.0005    0          0.050     -         0      -             998cf61
eco1-14    ECO final        0.085     0          0.050     -         -      2,014,044     3cdb329 draft
clean-10   whole sign-off   0.0005    0          0.050     0         0      2,014,099     a1cea18, clean clone
eco1-15    ECO sign-off     0.100     0          0.050     -         0      2,014,200     256a547 scripts
eco1-16    ECO final        0.093     0          0.050     -         4      2,013,899     3cdb329
clean-11   whole sign-off   0.0005    0          0.050     0         0      2,014,099     e3ed841, clean clone
scan-en-1  1.0 signoff      0.015     0          0.050     0         0      2,009,236     8ef6c97, 1.1 stopped
scan-en-2  whole sign-off   0.036     0          0.050     0         0      2,014,283     7b18beb, both releases
filler-1   whole sign-off   0.036     0          0.050     0         0      2,014,284     51b98ad, both releases
=========  ===============  ========  =========  ========  ========  =====  ============  =====================

From place-7 on, overflow is the sum of the congestion report after three rounds of global routing
with congestion allowed, on the database of the row. For cts-8 the slack is the core clock's alone
(+0.043 ns on the run with the larger buffers, -0.137 ns on placement 8), and for cts-9 every
figure is from the session that loads both corners, whose readout ports carry the mixed latency
described below; the core clock's own setup there is -0.137 ns. cts-9 passes the clock check
(insertion 3.442 ns, skew 0.552 ns).

gr-2 and route-1 give the flow's own figures with both corners loaded in one session (route-1
after extraction); their worst slack is the readout port's mixed-corner figure, and the core
clock's own worst is -0.769 ns at global route and -2.773 ns after extraction. signoff-1 gives the
sign-off's figures at the slow corner, one corner at a time: the worst setup (TNS is the sum over the
898 failing endpoints) and the worst hold over every mode and corner. DRC in that row counts the
markers of the kit's deck.

In every placement row the worst slack is the readout port (rd_data against clk_rd), which is timed
with ideal clocks until the tree is built. The core clock's own worst slack was -3.530, -0.826 and
-0.909 ns in placements 1, 2 and 3, +0.451 ns in placement 4, -1.386 ns in placement 5 (whose order
of the north strip was put back) and +0.184 ns in placement 6.

From cts-4 on, slack and hold are measured with one corner loaded at a time, since a session with
both corners gives the divided readout clock a mixture of their latencies. Overflow comes from global
routing with congestion allowed, for three rounds (place-5, cts-4 and place-6, the last two on their
placement or tree) or twelve (gr-1, on the cts-5 database). The flow's own global route was stopped
in both of its runs before it finished. The cts-4 to cts-6 runs used the placement of place-3.

From cts-10 on, every flow stage estimates wires with the values fitted to the sign-off's
extraction (run cts-10). In the rows from cts-10 to eco-1 the worst slack and hold are those of the
session that loads both corners, where the divided readout clocks carry the wrong corner's latency:
the worst setup is the readout port (``rd_data`` against ``clk_rd``) and the worst hold is the
readout port registers' removal. The core clock's own worst setup was -0.700 ns in cts-10,
-0.650 ns in cts-11, -1.487 ns at global route 3, -0.601 ns after extraction of route-2 and
-2.075 ns after eco-1. Route-2 and eco-1 figures are after extraction as the sign-off extracts.
The signoff-2 row gives the sign-off's own figures, one corner at a time: the worst setup at the
slow corner with the TNS of its 62 failing endpoints, and the worst hold of every corner (the slow
one, on the readout port registers' scan inputs).
The route-3 row (stage reached: the sign-off's slack and design-rule checks alone, ``--only
slack,electrical``) gives the sign-off's figures: the worst
functional hold is met at every corner and the -0.025 ns is shift-mode hold at the fast corner.
The eco-2 row is route-3 after the eco stage (shift-mode hold at the fast corner, sizing and
driver buffers on the extracted wires, the router on the changed nets), with the sign-off's slack
and design-rule checks alone (out folder so_eco2): setup at the slow corner with the TNS of its two
failing endpoints, and the worst hold of every mode and corner.
The eco-3 and eco-4 rows are trials of the eco stage's script with the flow's own final reports
alone (the core clock's worst setup at the slow corner and the worst shift-mode hold); neither was
taken into the flow.

The clean-2 row is ``make signoff`` with an empty build folder on a new machine (record clean-2),
with the sign-off's own figures. The so-gclk row gives the sign-off's clocks and slack checks on
clean-2's final database with a generated clock for each shift group, and the eco-5 row the
sign-off's slack and design-rule checks on a trial of the second eco round on clean-2's eco
database; its hold is the worst of every mode and corner (shift, fast).
The signoff-4 row gives the whole sign-off run on the flow with the second eco round (record
signoff-4), whose final database is the same as eco-5's.
The clean-3 row gives the sign-off's slack, electrical and clocks checks alone on the final database
of the group clocks' flow (record clean-3); the whole sign-off step had not finished when the session
ended.
The place-10 row is the moments change at placement (record place-10), and the cts-12 row a trial of
the tree and global-route stages on clean-3's global placement with the flow changes of record
cts-12, on the old RTL; its clk_core setup was -0.131 ns after the tree and -0.420 ns after the
global-route repair, and the worst slack and hold in the row are the two-corner session's readout
figures, as in the rows from cts-10 on.
The clean-4 row is ``make signoff`` from an empty build folder on commit 8ba122e (record clean-4), with
the sign-off's own figures: setup at the slow corner in functional mode and the worst hold of every
mode and corner (shift, fast).
The eco-6 row is a third eco round with the design-rule fix of commit 1e153b7 on clean-4's eco
database (record eco-6): its setup is the flow's final report, and the sign-off's electrical, slack
and antenna checks alone were run (electrical and slack passed, 2 antenna violations).
The clean-6 row is ``make signoff`` of commit 8d6eb08, cut off in its second eco round when its
machine stopped; none of its results were kept. The clean-7 row is ``make signoff`` from an empty
build folder on commit 624f13f, whose flow is 8d6eb08's (record clean-7): SIGNOFF OPEN with 28
checks passed and the routing ``tool:`` row open, the run on which release 1.0 stands.

The base-8 row is ``make gds`` of the 1.0 flow in this session's build folder, the start of the
release 1.1 ECO; its slacks are those of its final report in one-corner sessions and equal
clean-7's. The eco1 rows are trials of ``make eco1`` on that database (records eco1-2 to eco1-5),
whose slack is the functional mode's at the slow corner and hold the shift mode's at the fast corner,
each from a session with one corner, after the repair stage (eco1-5 from its final stage, with its new
nets unrouted). eco1-1 and eco1-6 stopped in a repair session. The eco1-10 and eco1-11 rows are from
the final stage's one-corner sessions (records eco1-10 and eco1-11). The clean-8 row is ``make signoff``
of commit 79cbc98 from an empty build folder, both releases (record clean-8); its figures are those
of the release 1.1 database, and its 1.0 database gave clean-7's. The eco1-12 row is the sign-off's slack on trial t15,
with the take gate in place of the enable tree's first buffer (record eco1-12). The clean-9 row is
``make signoff`` of commit 5603e2f from an empty build folder, both releases (record clean-9), with
the figures of the release 1.1 database. The eco1-13 row is a whole sign-off run on trial t16, whose routing
holds the 1.0 wires while the changed nets are routed (record eco1-13). The eco1-14 and eco1-16 rows
are the final stage's one-corner reports of trials t17 and t20, which place new cells off the 1.0
wires, and eco1-16 also merges tap buffers; its DRC column is the violations that its route stage
left (records eco1-14 and eco1-16). The clean-10 row is ``make signoff`` of commit a1cea18 from an
empty build folder, both releases (record clean-10), with the figures of the release 1.1 database.
The eco1-15 row is a whole sign-off run on trial t19, whose scripts are those of commit 256a547 but
for its check on unguided nets; it failed on one capacitance pin, and the next commit went back to
a1cea18's insertion (record eco1-15). The clean-11 row is ``make signoff`` of commit e3ed841 from an empty
build folder, both releases (record clean-11), with the figures of the release 1.1 database, which
equal clean-10's. The scan-en-1 row is run scan-enable-1: release 1.0
rebuilt from an empty build folder with clean-11's final DEF and signed off at commit 8ef6c97 with
``scan_en`` free in equivalence and the acquisition power window, with the figures of the 1.0
database. Its 1.1 ECO, which adds the scan enable gate, stopped in the eco stage on a net without a
guide (record scan-enable-1). The scan-en-2 row is run scan-enable-2: ``make signoff-steps`` of
commit 7b18beb on scan-enable-1's build folder, which rebuilt the ECO with the scan enable gate from its
repair stage and signed off both releases, with the figures of the 1.1 database (record scan-enable-2).
The filler-1 row is both releases rebuilt from an empty build folder with the mended Metal5 fill and
signed off at commit 51b98ad with the kit's extra rules in the DRC, with the figures of the 1.1
database (record filler-1).

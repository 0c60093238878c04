.. ---------------------------------------------------------------------------
.. runs.rst : table of runs of cd_tracker
.. ---------------------------------------------------------------------------

=====
Runs
=====

Each run below decided something; its record beside this table gives the
paths, the diagnosis and the fix. Slacks are at SS in mode func unless stated,
hold at FF. A dash means that the stage of that figure was not reached.

===== ======== ====================== ========= ========= ========= ========== ====== ===============
Run   Commit   Stage reached          WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC    Cell area (um2)
===== ======== ====================== ========= ========= ========= ========== ====== ===============
1     91578aa  Synthesis, 4 and 2     +1, +3    -         -         -          -      8,323 and 6,116
2     91578aa  Placement              -0.2      -0.2      -         -          -      6,116
4     565a322  Routed, whole sign-off +33.9     0         +10.2     0          0      7,274
5     c8bc6ad  Routed, whole sign-off +33.9     0         +10.2     0          0      7,274
6     e81c00c  Routed, whole sign-off +33.9     0         +10.2     2 tracks   0      7,274
7     806f56f  Routed, whole sign-off +36.1     0         +9.8      -          0      7,287
8     e0c413c  Routed, signed off     +33.7     0         +6.2      1 track    0      7,325
9     d958686  Routed, signed off     +33.7     0         +6.2      1 track    0      7,325
10    -        Route stopped          +19.0     0         -         1 track    1,074  8,322
11    -        Route stopped          +16.5     0         -         23 tracks  382    8,322
12    42f2958  Routed, whole sign-off +33.4     0         +10.3     6 tracks   0      9,855
13    42f2958  Routed, whole sign-off +33.4     0         +10.3     6 tracks   0      9,855
14    a9e74f3  Routed, whole sign-off +33.4     0         +10.3     6 tracks   0      9,855
15    -        Routed, power and IR   -         -         -         7 tracks   0      -
16    10326aa  Routed, whole sign-off +31.5     0         +10.0     7 tracks   0      9,824
17    e54178d  Routed, signed off     +31.5     0         +10.0     7 tracks   0      9,824
18    a5cb7d6  Routed, released       +31.5     0         +10.0     7 tracks   0      9,824
19    a63b669  Block, whole sign-off  +45.8     0         +10.3     3 tracks   0      7,417
20    b0ebebb  x4, whole sign-off     +35.0     0         +7.0      2 tracks   0      9,816
21    b0ebebb  Drill ECO, sign-off    +45.8     0         +10.3     -          0      7,417
22    b0ebebb  Drill ECO, recorded    +45.8     0         +10.3     -          0      7,417
23    b54a109  Both levels, recorded  +45.8,    0         +10.3,    3, 2       0      7,417,
                                      +35.0               +7.0      tracks            9,816
24    cc4d5d1  Disk full in faults    +45.8,    0         +10.3,    3, 2       0      7,417,
                                      +35.0               +7.0      tracks            9,816
25    cc4d5d1  Both levels, released  +45.8,    0         +10.3,    3, 2       0      7,417,
               and the drill          +35.0               +7.0      tracks            9,816
26    d968966  Tree stage, 1.1 and    +30.1,    -         +10.0,    -          -      -
               1.2 placements         +26.4               +10.0
27    d968966  Slew over the limit    -         -         -         4, 7       0      -
                                                                    tracks
28    b0985e8  Slew on scan enable    -         -         -         4, 7       0      -
                                                                    tracks
29    f1d47e3  Both levels, recorded  +19.5,    0         +10.8,    4, 7       0      7,298,
                                      +19.0               +12.7     tracks            9,798
30    f1d47e3  Drill ECO, recorded    +19.5     0         +10.5     -          0      7,298
31    62f5a64  Both levels, released  +19.5,    0         +10.8,    4, 7       0      7,298,
               and the drill          +19.0               +12.7     tracks            9,798
32    487a04e  Both levels rebuilt,   +19.5,    0         +10.8,    4, 7       0      7,298,
               views written          +19.0               +12.7     tracks            9,798
33    487a04e  Timing at 800 ps of    -55.2,    -1,570,   -         -          -      6,116,
               release 1.3, netlist   -75.6     -85,197                               7,298
               and routed
34    8f168e2  Grade routed, power    +18.2     0         +12.8     2 tracks   -      7,374
               and slack checks
35    bd57c2e  Grade with held        +17.4     0         +12.0     3 tracks   0      7,408
               multiples, sign-off
36    2a14e71  Grade, whole sign-off, +18.2     0         +12.8     2 tracks   0      7,374
               recorded
37    2a14e71  Both levels rebuilt,   +19.5,    0         +10.8,    4, 7       0      7,298,
               views written          +19.0               +12.7     tracks            9,798
39    ea75e48  Grade, release bars    +18.2     0         +12.8     2 tracks   0      7,374
40    e8a5b57  Stamps kept at three   -         -         -         -          -      -
               levels
41    62e97b7  Three levels           +19.5,    0         +10.8,    4, 7,      0      7,298,
               released, and the      +19.0,              +12.7,    2                 9,798,
               drill                  +18.2               +12.8     tracks            7,374
43    8667adb, ECO new_status of the  +19.5,    0         +10.8,    -          0      7,298,
      5c78e59  three levels, in       +19.0,              +12.7,                      9,798,
               copies, recorded       +18.2               +12.8                       7,374
44    b985887  The same, repeated     +19.5,    0         +10.8,    -          0      7,298,
               from deleted folders   +19.0,              +12.7,                      9,798,
                                      +18.2               +12.8                       7,374
45    5a25b0a  Three levels laid out, +19.0,    0         +9.5,     1, 1, 1    0      7,340,
               slew and power over    +18.6               +12.5     track             9,786
               at the block
46    a983e3e  Beat-counter change,   -         -         -         -          0      -
      and      block's power over
      files
47    842fccc  Three levels laid out  +15.2,    0         +12.4,    2, 7, 2    0      7,285,
               again, whole           +13.3,              +13.0,    tracks            9,804,
               sign-off, recorded     +12.5               +13.2                       7,385
50    a45fe59  Reference model, 42    -         -         -         -          -      -
               closed-loop runs
51    065a612  Three levels laid out, -         -         -         -          -      -
               the block's die over
               the outline
52    e71d3cf  Three levels laid out  +13.5,    0         +13.4,    2, 14, 3   0      7,362,
               again, whole           +13.0,              +11.6,    tracks            9,800,
               sign-off, recorded     +13.4               +12.6                       7,404
53    61e0a71  One make signoff,      +13.5,    0         +13.4,    2, 14, 3   0      7,362,
               three levels, release  +13.0,              +11.6,    tracks            9,800,
               bars, signed off       +13.4               +12.6                       7,404
54    61e0a71  CI                     -         -         -         -          -      -
55    04aa5ba  Reference model, 4,160 -         -         -         -          -      -
               closed-loop runs
===== ======== ====================== ========= ========= ========= ========== ====== ===============

Run 1 gives the synthesis estimate of slack at four and two butterflies.
Every area is of standard cells in um2, without macros: of the synthesized
netlist in runs 1 and 2, and the sign-off command's cell area of the routed
block from run 4 on. Run 2 is timed with ideal clocks. Run 3, the mutant
runs, times nothing and is left out of the table. Run 4 gives the sign-off
command's figures on extracted parasitics; its DRC count is of markers outside
the rules that stock blocks break. Run 5 repeated run 4's flow on a new build machine
with the same figures, and added the hand-off views. Runs 6 to 9 share one
record. Run 6 took the restated throughput goal and passed the whole sign-off,
run 7 added the sequencer fix and failed the clock skew target of the own
checks, and run 8, with the early branches delayed, is the signed-off run.
Run 9 repeated run 8 on the commit that adds its record, and gave every
figure again.
The overflow of runs 6 and 8 is what the global route left on the gcell
edges, which the detailed route cleared; run 7's route log was not kept.

Runs 10 to 14 are of the derivative cd_tracker_x4 and share one record. Runs
10 and 11 were made in the working folder before commit 42f2958, and their
slack is that of the global route, since the detailed route stopped with the
DRC count shown; their area is the synthesized one. Runs 13 and 14 built and
judged both levels, and the block's figures in them equal those of run 8.

Runs 15 to 18 are of the derivative's closure and share one record. Run 15
routed the derivative without the added M6 straps in a scratch folder before
commit 10326aa and ran only the power and IR checks, so it has no slack or
area of the sign-off; its layout is the one that runs 16 and 17 signed, byte
for byte. Runs 17 and 18 built and judged both levels, and the block's
figures in them equal those of run 8. Run 18 is the clean rebuild of release
1.1 with the release bars.

Runs 19 to 25 give both levels spare cells and prove the metal-only ECO on
the drill change of the block, and share one record. Runs 19 to 22 were made
in the working folder with the files of the commits named, and their layouts
are those that the later commits rebuild. The drill's runs
route only the change list's nets, so the global route's overflow does not
apply. Runs 23 to 25 give the block's figures first and the derivative's
second. Run 24, the first clean rebuild of release 1.2, ran out of disk in the
derivative's faults check, and run 25 is the clean rebuild with the release
bars, followed by the drill on its build.

Runs 26 to 31 make power recovery a step of the flow and share one record.
Run 26 timed the tree stage alone on release 1.1's and release 1.2's
placements of the block, on the placement estimates. Runs 27 and 28 stopped
at the sign-off's slew limit, and run 29 gives the block's figures first and
the derivative's second. Run 31 is the clean rebuild of release 1.3
(commit 62f5a64) with the release bars, followed by the drill on its build;
its figures and checksums equal run 29's.

Runs 32 to 38 make the 1.25 GHz grade cd_tracker_1g25 a third level and
take it through its first full pass, and share one record. Runs 32 and 37
rebuilt both released levels in the working folder and repeated their
release 1.3 figures and checksums, so their slack, overflow and area are run
29's. Run 33 timed release 1.3's synthesized netlist with ideal clocks and
its routed database, both at 800 ps, on the flow's own timer, and its area
is the block's synthesized and routed cell area. Runs 34 to 36 give the
grade's sign-off figures at 800 ps. Run 34 ran only the sign-off's power and
slack checks, and run 35 was laid out in a second working tree. Run 38 is CI
and times nothing, and is left out of the table.

Runs 39 to 42 release the grade with the block and the derivative as
version 1.4, and share one record. Run 39 laid the grade out again from an
empty build folder with the release bars, and its layout is run 36's, byte
for byte, so its figures are too. Run 40 ran ``make signoff
LEVEL=cd_tracker_1g25`` with the lock check alone on copies of the three
build folders, to show that the released levels' stamps and checksums stay
as they are, and times nothing. Run 41 is the clean rebuild of release 1.4
(commit 62e97b7) with the release bars, followed by the drill on its build;
it gives the block's figures first, then the derivative's and the grade's,
and its figures and checksums equal runs 29 and 36. Run 42 is CI and times
nothing.

Runs 43 and 44 are the metal-only ECO that adds FLAGS bit NEW_STATUS to
release 1.4's three layouts, each in a copy of the project, and give the
ECO layouts' figures, which equal their bases'. Both gave every check but
rebuilt (run 43 also failed frozen on the layer lists of its first
configuration), and run 44 wrote every checksum of run 43 again. The ECO
is not released, and eco/new_status/README.rst describes it.

Runs 45 to 49 end a discard of beats 64 cycles after the last beat and lay
the three levels out again, and share one record. Run 45 gives the block's
figures first and the derivative's second, from its sign-off in a dry run
of make. Run 46 was stopped after the block's power check. Run 47 gives the
block's figures first, then the derivative's and the grade's. Run 48 is the
clean rebuild of release 1.5 and run 49 is CI; both are in the record.

Run 50 is a set of reference-model runs that gives the settling figure of
the design specification, section 8.5.

Runs 51 to 54 make every request take the newest register snapshot, lay the
three levels out again and share one record. Run 52 gives the block's
figures first, then the derivative's and the grade's, and run 53 repeats
them. Run 54 is CI.

Run 55 repeats the settling runs of run 50 with 520 channel seeds at each of
eight residuals, and gives the settling figures of the design specification,
section 8.5, in place of run 50's.

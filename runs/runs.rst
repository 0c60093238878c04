.. ---------------------------------------------------------------------------
.. runs.rst : table of runs of cd_tracker
.. ---------------------------------------------------------------------------

=====
Runs
=====

Each run below decided something; its record beside this table gives the
paths, the diagnosis and the fix. Slacks are at SS in mode func unless stated,
hold at FF. A dash means that the stage of that figure was not reached.

===== ======== ====================== ========= ========= ========= ========== ====== ==============
Run   Commit   Stage reached          WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC    Area (um2)
===== ======== ====================== ========= ========= ========= ========== ====== ==============
1     91578aa  Synthesis, 4 and 2     +1, +3    -         -         -          -      8,323 / 6,116
2     91578aa  Placement              -0.2      -0.2      -         -          -      6,116 cells
4     565a322  Routed, whole sign-off +33.9     0         +10.2     0          0      7,274 cells
5     c8bc6ad  Routed, whole sign-off +33.9     0         +10.2     0          0      7,274 cells
===== ======== ====================== ========= ========= ========= ========== ====== ==============

Run 1 gives the synthesis estimate of slack at four and two butterflies, and
cell areas without macros. Run 2 is timed with ideal clocks. Run 3, the mutant
runs, times nothing and is left out of the table. Run 4 gives the sign-off
command's figures on extracted parasitics; its DRC count is of markers outside
the rules that stock blocks break. Run 5 repeated run 4's flow on a new build machine
with the same figures, and added the hand-off views.

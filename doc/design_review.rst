.. ---------------------------------------------------------------------------
.. design_review.rst : cd_tracker plan review and its outcome
.. ---------------------------------------------------------------------------

==========================
cd_tracker design review
==========================

1 Review
========

The architecture plan of cd_tracker, the residual-dispersion estimator that
steers the bulk dispersion filter, was reviewed against the block's
requirements before design work began. The reviewers had no part in the plan
and worked from the requirements and the plan alone. Each finding is a fault
shown by a concrete case worked through the plan, with its budgets recomputed:
area and pin counts, timing across boundaries and corners, the clock, reset and
power plans, and the design's own hazards. Every fix now stands in the
cd_tracker design specification, the cd_tracker interface specification or the
block's locked limits, which replace the plan wherever they differ. A later
change of the architecture is reviewed in the same way and added here.

Each finding names the test or run that covers it. The model checks
(``check_loop.py`` and ``check_lookup.py``) have been run, and their results
are in section 5. Every testbench run named below passes, under the sign-off
command's bench, coverage, mutants and gate-level checks, and the sign-off
checks named below have run on the routed layout (runs/ holds the records).

Every serious finding but R12 and R13, which rest on synthesis records, also
names a fault. A fault is a patch in ``tests/faults/`` that puts the failing
case back into the RTL or the model. The sign-off command's faults check
applies each patch to a copy of the project and passes only if the named test
then fails.

2 Findings
==========

The table below lists the findings of the plan review in their original
numbering.

====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
R1    Serious   A full Newton step every block, from        The step carries the loop gain 1/L, which   ``check_loop.py``, settling from
                running sums of gradients measured at       brings the largest root to 0.854 at L = 8   100 units at L = 1, 8 and 64, and
                earlier settings, follows                   and 0.981 at L = 64 (cd_tracker design      the run at L = 8 without the gain,
                e(n+1) = e(n) - (1/L) x (sum of the last L  specification, section 8.2).                which fails. ``+test=workload``
                errors). Its largest root is 1.007 at                                                   replays a closed-loop trajectory
                L = 5, 1.048 at L = 8 and 1.012 at L = 64,                                              of the model and checks every
                so at L = 8 a 100-unit error swings out to                                              setting. ``+test=extremes`` covers
                the step clamp and stays in a limit cycle.                                              the clamped step and a curvature
                                                                                                        sum of zero or less. The fault
                                                                                                        ``loop_without_gain`` fails
                                                                                                        ``check_loop.py``.

R2    Serious   The coefficient port had no commit and      The filter double-buffers its table.        ``+test=protocol``, whose filter
                setting_ack no meaning. With a 1,024-point  setting_valid commits the shadow table,     model acknowledges each commit
                overlap-save filter the frame in its        setting_ack means that every output sample  after the latency W of its script.
                multiplier while the last rows land         from then on comes from it, and tap_req     A block requested before
                reaches the tap over 128 cycles later, so   waits for the acknowledge (cd_tracker       the acknowledge must never be
                a block requested at the end of the write   interface specification, section 3).        taken. The fault
                is filtered partly with the old table. The                                              ``request_before_ack`` fails it.
                costs then lag one update, and at L = 1
                the setting cycles with a period of 6
                blocks.

R3    Serious   The steps summed to 5,584 cycles and left   The input multipliers apply the chirps in   ``+test=workload`` at the maxima
                416 for the request latency, an             the first stage of each inverse transform,  of R and W, whose block_cycles
                acknowledge latency of at least one filter  where every twiddle is 1, which removes     figure is held to 9,928, the sum
                frame and the ring snapshot, none of which  two 256-cycle passes. Stages alternate      for 2 butterflies. The fault
                was bounded. A testbench with one-cycle     polarizations, so a row is read again at    ``drain_between_stages`` fails it.
                latencies would measure 5,600 and pass.     least 55 cycles after its write (119 with
                                                            two butterflies) and the
                                                            drains were dropped. The snapshot is
                                                            copied in one cycle at the start of a
                                                            block, and R and W are bounded at 32 and
                                                            256 cycles. The sum is at most
                                                            5,032 + R + W with 4 butterflies (5,320 at
                                                            the maxima) and 9,640 + R + W with 2
                                                            (cd_tracker design specification, section
                                                            9). The amended plan gave 5,016 + R + W
                                                            and 5,304, before the table write was
                                                            counted at 256 + 8 cycles.

R4    Serious   A plain quarter-wave table needs 2,048 to   Each of the eight lanes holds 256-entry     ``check_lookup.py`` over every
                4,096 entries to stay within one LSB of a   cosine and sine tables and interpolates to  table interval, and its run with
                12-bit coefficient. Eight such copies add   first order (cd_tracker design              the interpolation off, which
                16,000 to 48,000 cells, which the size      specification, section 5). The lanes are    fails. The cell count by unit in
                table did not count.                        counted at 8,800 cells. The plan's          the first synthesis record in
                                                            accuracy of about 0.01 LSB is replaced by   runs/. The fault
                                                            the measured figures of section 5.          ``lookup_without_interpolation``
                                                                                                        fails ``check_lookup.py``.

R5    Serious   After a core reset at L = 4 the first       After a core reset both history macros are  ``+test=history`` across history
                blocks subtract history entries 60 to 63,   written with zeros and the sums and fill    restarts, and ``+test=window``
                which hold power-up contents, and the       count are cleared. An entry is subtracted   across the wrap of the history
                offset stays in the running sums.           only once the window is full, and at        address at L = 64.
                Gate-level simulation starts memories       L = 64 the oldest entry is read in the      ``+test=resets`` on the netlists
                random or all ones, so the netlist fails    cycle before its address is written         from random and all-ones memory
                where the RTL passes.                       (cd_tracker design specification, sections  contents. The fault
                                                            8.1 and 8.4).                               ``subtract_before_full`` fails
                                                                                                        ``+test=history``.

R6    Serious   A core reset returned the setting register  After a core reset the core waits for a     ``+test=resets``, with core resets
                to its reset value while the filter kept    new snapshot, takes the last committed      inside the table write and during
                its table, so the next table followed a     setting from the ring domain                the transforms. The fault
                setting that the filter never had. A reset  (INITIAL_SETTING after a ring reset),       ``setting_not_restored`` fails it.
                inside the 256-cycle write left half a      writes and commits the whole table, and
                table, and the core's copy of the ring      only then requests a block (cd_tracker
                registers went back to defaults with no     interface specification, section 5.1).
                new snapshot.

R7    Serious   Registers gated by the update strobe keep   The clock gate wrapper is opened by its     ``+test=resets``, asserting reset
                their old values through a reset, because   domain's synchronized reset (cd_tracker     with every enable low. The
                the strobe is low then, and stay unknown    design specification, section 11).          four-state reset simulation. The
                from power-up, which the four-state                                                     fault ``gate_closed_in_reset``
                simulation rejects.                                                                     fails both.

R8    Serious   The ring input has no ready, so frames for  A pass-through register stage that the      ``+test=resets``, with ring resets
                other nodes were lost during a ring reset,  local reset does not clear, a header taken  in the middle of a frame for this
                and a reset that ended inside a frame       only after an idle beat, and at least one   node and of one for another node,
                could take a data byte as a header and      idle beat between frames (cd_tracker        and one that ends just before a
                write a register.                           interface specification, sections 4.1 and   read command for this node. The
                                                            5.2).                                       fault ``header_without_idle``
                                                                                                        fails it.

R9    Minor     Ports could complete transfers for up to 3  A domain is in reset from its synchronized  ``+test=resets``, with each reset
                cycles after the reset pin was asserted.    reset, and no port accepts a transfer then  in mid-traffic and an access in
                                                            (cd_tracker design specification, section   the first cycle after it ends.
                                                            11).

R10   Minor     A reset on the sending side could tear a    A reset clears only the request and         ``+test=resets``, with a ring
                snapshot or a status transfer.              acknowledge flags of a crossing, and its    reset during a snapshot and a core
                                                            holding registers are never reset           reset during a status transfer.
                                                            (cd_tracker design specification, section
                                                            11). The second review tightened this fix
                                                            (S2).

R11   Minor     A change of the averaging length, offset,   The history restarts at a block whose       ``+test=history``, changing each
                radius or overlap mixed history entries of  AVERAGING, OFFSET, RADIUS or OVERLAP        of these registers between blocks.
                different scales. Doubling the offset at    differs from the previous block's
                L = 4 gives a step of twice the error.      (cd_tracker design specification, section
                                                            8.4).

R12   Serious   With 2 butterflies the block needs about    Both values of BUTTERFLIES are synthesized  The first synthesis record in
                9,900 cycles against the limit of 6,000,    first, and the one whose projected placed   runs/. No fault is planted,
                and nothing said when that choice applied.  count lies nearer 49,000 is kept. With 2,   because the choice rests on
                                                            the accepted figure of about 11,000 cycles  synthesis counts, which no test
                                                            replaces the 6,000 limit, in that case      observes.
                                                            only. The cd_tracker design specification,
                                                            section 9, gives the cycle counts of both.

R13   Serious   The locked cell count of 98,000 is twice    None. The 49,000 is an estimate of placed   The cell count by unit at the
      as        the requirement's 49,000.                   cells, and synthesis settings alone move a  first synthesis and after
      reported                                              count by half, so the locked figure is a    placement, in runs/. No fault is
                                                            ceiling at twice the estimate. The          planted, because the finding
                                                            measured count is held against 49,000 in    concerns a locked figure, not the
                                                            the project's own records.                  design.

R14   Minor     Sign-off adds 2.0 and 0.4 mW to the         None, because the error is on the safe      The sign-off power and IR-drop
                macros' Liberty power, which already        side. The grid is sized with that margin,   checks.
                charges each free-running macro clock pin   and idle macro clocks are gated.
                about 3 mW.

R15   Minor     The period limit of 0.888 ns was 0.9 ps     The limit is 0.8888 ns.                     The sign-off setup checks in mode
                shorter than the period at 1.125 GHz.                                                   func.

R16   Minor     The IR drop was judged at the default       The limits fix the power corner at SS.      The sign-off IR-drop check.
                typical corner, not at the SS corner of
                the targets.
====  ========  ==========================================  ==========================================  ==================================

3 Second review
===============

A second review of the amended plan, made in the same way, found the four cases
below. Each held for the plan and is fixed in the specification.

====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
S1    Serious   A core reset during ingest left beats of    After a core reset the core takes and       ``+test=resets``, with a core
                the interrupted block on the tap, and the   discards every beat for 256 cycles, and     reset during ingest and the first
                first block requested after the reset took  then goes on discarding through a beat      block after it checked against the
                them, so it was spliced from two blocks.    with tap_last if the last one discarded     model. The fault
                                                            lacked it (cd_tracker interface             ``beats_kept_after_reset`` fails
                                                            specification, section 5.1).                it.

S2    Serious   A core reset during a status transfer let   The holding registers are loaded only when  ``+test=resets``, with core resets
                the ring store a reset or torn setting,     a transfer is launched, and the reset does  during status transfers and the
                because holding registers that follow       not open their clock gates. They are the    ring's SETTING checked against the
                their source took the reset values, and a   exception to the fix of R7, since they      committed values. The fault
                new transfer could start before the         have no reset. No transfer is launched      ``holding_loaded_in_reset`` fails
                earlier handshake had ended.                before the earlier handshake has finished   it.
                                                            (cd_tracker design specification, section
                                                            11).

S3    Serious   With an integer setting a step below half   The setting accumulator has 6 fraction      ``check_loop.py``, with a 31-unit
                a unit rounds to 0. At L = 64 the step is   bits, and the setting is the accumulator    error at L = 64, a drift of 0.2
                about a sixty-fourth of the error, so       rounded to whole units (cd_tracker design   units a block, and the integer
                errors below about 32 units were never      specification, section 8.3).                variant, which leaves the 31 units
                corrected.                                                                              in place. ``+test=extremes`` at
                                                                                                        the saturation of the accumulator.
                                                                                                        The fault
                                                                                                        ``setting_without_fraction`` fails
                                                                                                        ``check_loop.py``.

S4    Serious   After a core reset the table could be       For 256 cycles after a core reset           ``+test=resets``, with a core
                rewritten while a commit made before the    setting_ack is ignored, which covers the    reset while setting_valid is high
                reset was still pending, so the filter      longest acknowledge latency, and the table  and an acknowledge inside the 256
                could swap to a partly rewritten table.     is written only after that wait             cycles, and STRAY_ACK checked in
                                                            (cd_tracker interface specification,        the status of the startup commit.
                                                            sections 3 and 5.1). Until the sign-off     The filter model fails a row
                                                            run that closed the block, the RTL waited   written before the acknowledge of
                                                            only before the commit and wrote the table  a commit that the reset cut. The
                                                            inside the 256 cycles; the wait now stands  faults ``ack_not_ignored_after_``
                                                            before the table write.                     ``reset`` and ``table_inside_``
                                                                                                        ``reset_window`` fail it.
====  ========  ==========================================  ==========================================  ==================================

4 Changed figures
=================

The fixes moved the plan's figures as listed below. The lookup's error in the
amended plan was an estimate. A bound of 0.04 LSB before the last rounding
holds for the first-order step in exact arithmetic (0.0385 LSB), while the
rounding of the 16-bit table entries (up to 0.031 LSB) and of the
interpolation product add to it, so the measured error reaches 0.108 LSB.

==========================  ==================================  ====================================================
Figure                      Amended plan                        Specification, limits or measurement
==========================  ==================================  ====================================================
Cycles per block            5,016 + R + W, 5,304 at the maxima  At most 5,032 + R + W with 4 butterflies; 9,640 + R
                                                                + W with the 2 that the first synthesis chose (9,907
                                                                measured at the maxima)

Coefficient table write     256 cycles                          264 cycles

Setting arithmetic          20-bit integer register             26-bit accumulator with 6 fraction bits, rounded to
                                                                the 20-bit setting

Lookup error                About 0.01 LSB                      0.108 LSB before the last rounding and 0.604 LSB in
                                                                the 12-bit result, measured

Core reset sequence         Snapshot, setting, table, commit,   As before, after 256 cycles in which beats are
                            then request                        discarded and setting_ack is ignored

Period limit                0.888 ns                            0.8888 ns

Power corner of IR drop     Typical                             SS

Locked cell count           98,000                              98,000, with the measured count held against 49,000
                                                                in runs/
==========================  ==================================  ====================================================

5 Model checks
==============

The model checks drive the reference model with a channel of their own: QPSK
at 2 samples per symbol with a raised-cosine spectrum of roll-off 0.2 on both
polarizations, a circular 512-sample block, the residual dispersion applied as
the phase 2 pi (D - s) 16 f'^2 / 2^28 on bin f, noise at 20 dB SNR, a level of
40 LSB rms per part and 8-bit quantization, all from fixed seeds. The error of
a block is D - s, in setting units, where s is the setting that the block was
filtered with. A run has settled at the first block from which the mean error
of every later 32-block window stays within 6 units. The runner
``run_checks.py`` fails when a check exits with an error, prints a FAIL or
leaves out one of its verdicts, or runs past 300 s.

The closed-loop runs of ``check_loop.py`` gave the figures below. The runs that
must fail are variants built inside the check from the model's own update, one
without the gain 1/L and one that rounds every step to whole units. They show
that the check can fail.

======================================  ==================================================  ============  =======
Case                                    Figure                                              Limit         Verdict
======================================  ==================================================  ============  =======
100 units at L = 1                      Settled at block 31, then 10.9 units rms per block  Block 40      Pass

100 units at L = 8                      Settled at block 36                                 Block 100     Pass

100 units at L = 64                     Settled at block 120                                Block 350     Pass

100 units at L = 8, no gain             Never settled, peak error 1,065 units, 21 sign      Must fail     Fails
                                        changes in 160 blocks

31 units at L = 64                      Settled at block 100                                Block 350     Pass

31 units at L = 64, integer setting     Never settled, error 31 units throughout            Must fail     Fails

Drift of 0.2 units a block at L = 64    Mean lag 16.1 units over the last 64 blocks, 0.3    25.6, 2.0     Pass
                                        units less than over the 64 before
======================================  ==================================================  ============  =======

The lookup figures of ``check_lookup.py`` are below, in LSB of the 12-bit
result against 2047 cos and 2047 sin. The error before the last rounding is
c16/16 and s16/16 of the cd_tracker design specification, section 5, at every
one of the 4,096 fractions of each of the 256 table intervals. The 12-bit result
is taken from the model at every phase word of the first quadrant and at every
sixteenth one of the other three.

======================================  ==================================================  ============  =======
Case                                    Figure                                              Limit         Verdict
======================================  ==================================================  ============  =======
Before the last rounding, every phase   0.108 LSB (cosine, interval 124, fraction 4074)     0.125         Pass
First-order step in exact arithmetic    0.0385 LSB                                          0.04          Pass
Model against the interpolation         No difference in 1,048,576 phases                   0             Pass
12-bit result                           0.604 LSB                                           0.625         Pass
Interpolation off                       12.58 LSB before the last rounding                  Must fail     Fails
======================================  ==================================================  ============  =======

The loop check ran 2,140 blocks in about 17 s on 4 processes, and the lookup
check took 3.5 s on one. Both pin the numerical libraries to one thread per
process.

6 Review of the derivative
==========================

The plan's derivative, cd_tracker_x4 with four butterflies and eight cost
lanes (cd_tracker design specification, section 14), was reviewed once
against the requirements and the released block, for failures in ordinary
operation, at limits and mode changes, and against the budgets. The schedule,
the bank mapping at four butterflies, the network widths, the lanes, the
outline, the chain length and the cell ceiling held. Findings D1 and D2
held for that plan and are fixed. Finding D3 was reasoned from the block's
figures, and the derivative's measured drop did not bear it out, as its row
says.

====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
D1    Serious   The top's BUTTERFLIES defaulted to 2 and    The default of BUTTERFLIES is the define    The derivative's
                read no define, the bench sets no           CD_TRACKER_BUTTERFLIES, 2 when it is not    ``+test=workload`` measures 5,303
                parameter, and synthesis was given 2. The   set. The derivative's design description    cycles, and its own run
                derivative's bench, coverage and mutants    defines it as 4 for every reader of the     ``+test=workload_x4`` holds the
                would have run two butterflies (9,907       RTL, and its synthesis also takes           same script to 5,320 cycles. The
                cycles against 6,000), while its netlist    BUTTERFLIES = 4 (cd_tracker design          fault
                was built at another size.                  specification, sections 1.1 and 14.1).      ``butterflies_define_missing``
                                                                                                        fails the sign-off command's rtl
                                                                                                        check, which reads the RTL with
                                                                                                        two butterflies against the
                                                                                                        netlist of four. Without the
                                                                                                        define the CI proof of the placed
                                                                                                        netlist ends undecided, so CI
                                                                                                        fails too. The block's synthesized
                                                                                                        netlist is the same as release
                                                                                                        1.0's, byte for byte, and the
                                                                                                        block's record check passes in the
                                                                                                        run that builds both levels.

D2    Serious   Both levels would have read build/synth     Each level builds under build/LEVEL with    One clean ``make signoff`` of
                and build/layout, so a clean build of both  its own sign-off configuration and          both levels, in which the block's
                would judge one level on the other's        recorded figures, ``make signoff`` builds   record check passes against
                database, and one status could not say      both, and the README gives the status of    release 1.0's figures and the
                that the block is signed off and the        each level.                                 derivative's figures are
                derivative is not.                                                                      recorded. The fault
                                                                                                        ``block_build_folder`` points the
                                                                                                        derivative's configuration at the
                                                                                                        block's build, which fails the
                                                                                                        rtl check (netlist of two
                                                                                                        butterflies, RTL of four). The
                                                                                                        fault's build makes the block's
                                                                                                        database in the copy, so a
                                                                                                        sign-off of the derivative alone
                                                                                                        plants it too.

D3    Serious   The block's grid already dropped 1.56% on   The grid was sized again from the           Two routed runs of the derivative
                VSS at 40 mW, and the derivative doubles    derivative's power. The block's grid        with the sign-off's IR check:
                the switching of butterflies, cost lanes    holds it within 3%, so the M6 straps that   1.93% VDD and 1.70% VSS with the
                and bank accesses in the centre at the      were doubled over the centre band were      block's grid, 1.91% and 1.70%
                same strap pitch.                           taken out (cd_tracker design                with the added straps, worst at
                                                            specification, section 14.5). The split of  the bank macros in both and at
                                                            the 3% with the top stays open.             most 1.11% over the butterflies
                                                                                                        (runs 13 and 15 in runs/). No
                                                                                                        fault is planted, because the
                                                                                                        failing case did not occur: the
                                                                                                        grid that the finding doubts
                                                                                                        passes.

====  ========  ==========================================  ==========================================  ==================================

7 Review of the ECO base
========================

The plan for spare cells, a metal-only ECO stage and a drill change was
reviewed once against the requirements, the released flow and the sign-off
command's notes on ECOs, for failures in ordinary operation, at mode changes
and against the budgets. Its five findings are fixed. None of them is a fault
of the RTL or the model, so they are covered by checks and runs rather than by
planted faults. Each own check that changed was seen to fail on the bad inputs
that its row names.


====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
E1    Serious   Spare scan flops outside the chains would   Spare flops stay out of the chains          The check passes on both levels,
                fail the floorplan and scan check, which    (cd_tracker design specification, section   with 92 and 128 spare flops and
                took every scan flop for a chain element,   15.1). The scan stitch leaves out the       chains of 615 to 616 and 757 to
                and the scan stitch traced the clock of     flops whose names begin with the spare      758 flops (runs 19 and 20). It
                every scan flop it found.                   prefix before it traces clocks. The         fails on the block's chain list
                                                            floorplan and scan check holds them to      without one functional flop, on a
                                                            tied data, an ungated leaf and no chain,    functional flop whose name holds
                                                            and every other scan flop must still sit    the word spare but does not begin
                                                            in exactly one chain.                       with the prefix, and on a spare
                                                                                                        flop in a chain.

E2    Serious   The clock gating check would class a spare  The island mix holds no clock gate. Spare   The clock gating figures of both
                flop with tied data as loading every        flops sit on ungated leaves and need no     levels: 6,939 of 7,473 flops
                cycle, an exception entry for it would      entry, and the check reports the gated      (92.9%) gated with the spares and
                fail as stale, and a spare clock gate that  share with and without the spares.          94.0% without in the block, 8,516
                drives no clock pin would fail the check.                                               of 9,217 (92.4%) and 93.7% in the
                                                                                                        derivative (runs 19 and 20). The
                                                                                                        check fails on a functional clock
                                                                                                        gate that drives nothing, on a
                                                                                                        spare clock gate and on an entry
                                                                                                        for a spare.

E3    Serious   A spare flop with a tied clock pin has no   Spare flops hang on their domain's root     The placed-design checks in CI at
                clock, and the placed-design checks, the    net from placement on, so that clock tree   both levels, and the whole
                sign-off's constrained check (check_setup)  synthesis gives each an ungated leaf.       sign-off of both (runs 19 and 20),
                and the scan stitch all stop on an          Their data pins are tied, and they are      whose constrained and clocks
                unclocked register.                         kept from the repairs only once the tree    checks pass with every spare flop
                                                            stands.                                     clocked. The floorplan and scan
                                                                                                        check finds each spare flop on an
                                                                                                        ungated leaf.

E4    Serious   A drill flop clocked from the nearest       The drill takes spare_ring_node_0_sdff_0,   The drill's sign-off (runs 21 and
                clock net would most often take a gated     on the clk_ring leaf                        22): equiv 6 of 6, rtl 7 of 7 and
                clock or a trunk, which breaks the skew     clknet_leaf_5_clk_ring since clock tree     clocks 16 of 16 pass against the
                target and the equivalence of the clock.    synthesis, and its change list touches no   changed RTL, with the new
                                                            clock net. An enable would go through the   register's clock proved equal.
                                                            island's AO22 multiplexer.

E5    Serious   The router moves neighbours and clock       The ECO stage holds every net outside the   The drill's nets_rerouted of 17,
                trunks, so a metal change is not confined   change list as fixed wiring while the       equal to its change list's 17
                to its nets. Routing alone had moved the    listed nets are routed, and fails unless    nets, with 0 of 662 clock nets
                derivative's skew from its 36 ps aim to     the nets whose wiring differs from the      changed, and its skew and hold
                39.8 ps, the block held +6.2 ps of hold at  base are exactly the listed ones. The       against the base: sink latencies
                FF, and a metal change can add no delay     specification states the room in skew and   within 0.84 ps, clk_core skew
                buffer.                                     hold from the drill (section 15.5). The     unchanged at 30.75 ps, and the
                                                            39.8 ps came from a delay buffer that       hold of untouched paths within
                                                            added twice the delay assumed, and the      1.18 ps (run 22).
                                                            clock balance now times each delayed
                                                            branch again (section 11.1).
====  ========  ==========================================  ==========================================  ==================================

8 Review of the power recovery
==============================

The plan for a power breakdown, a recovery step of its own, levers from the
breakdown and release 1.3 was reviewed once against the requirements, release
1.2's records and the sign-off command's notes, for failures against the
budgets, at limits and at mode changes. The figures that it quoted from the
records were recomputed and held. Its five findings are fixed, and each is
covered by the check or run in its row.

====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
P1    Serious   Slack floors in the locked limits would     The limits carry only the power goals.      The base sign-off of both levels
                bind the drill and every ECO, whose         The ECO room (hold, setup, skew) is held    with the room goals (run 29), each
                configuration includes them. A base at      on the base layouts by each level's own     goal seen to fail once (run 29 in
                +5 ps of hold that spends the 4.3 ps that   sign-off configuration and by the           runs/), and the drill's sign-off
                a change may take lands near +0.7 ps,       clock-target script, which the ECO's        against the limits alone (run 30).
                which meets the specification but would     configuration does not include
                fail a locked floor.                        (specification section 15.5).

P2    Serious   The drill's recorded figures are release    The drill is recorded again after both      The drill's record run (run 30)
                1.2's (40.76 mW, +45.8 ps). At 39.5 mW      levels, and its rows are committed before   and the clean rebuild's make drill
                the drill's power lies over the record      the release commit.                         (run 31), whose record check
                check's 2% bar, so make drill would fail                                                passed on these rows.
                on the new base.

P3    Serious   A goal of 10% of each level's standard-     The block's goal is release 1.1's 40.0 mW   The sign-off's power goal of each
                cell power asks the derivative, whose       less 4% of its standard-cell power          level (run 29) and the run
                recovery already worked, for 1.6 times      (39.5 mW), the derivative's 4% of its       record's breakdown with each
                the only threshold recovery measured in     17.4 mW (54.1 mW).                          lever's gain.
                the records.

P4    Serious   A leaner tree could route to 39.5 ps of     The clock-target script holds each base     That script on both levels' final
                skew and pass every check, and a change     layout to 38 ps (specification section      layouts (run 29), seen to fail on
                of the drill's size (0.84 ps) would then    15.5), and the tree is no lever of this     a bound below the measured skew.
                cross the 40 ps target.                     release.

P5    Minor     A setup floor of 15 ps came from no         Section 15.5 derives a setup room of 5 ps   The base sign-off of both levels
                record. It equals the flow's margin         on both clocks from the drill's spread on   with the setup goal (run 29).
                before routing, and the drill lost 39.1 ps  untouched paths (at most 4.7 ps with the
                only on clk_ring paths with over 4.5 ns     port budgets' reference moved), and states
                of slack.                                   that a change finds its setup on the
                                                            paths it touches.
====  ========  ==========================================  ==========================================  ==================================

9 Review of the speed grade
===========================

The plan for the 1.25 GHz grade cd_tracker_1g25 was reviewed once against
the requirements, release 1.3's flow, constraints, bench data and records,
and the draft limits, for failures in ordinary operation, at limits and mode
changes, and against the budgets. The figures that it quoted were read again
from their files and held. Each finding below is covered by the check or run
in its row. Findings G4 and G5 concern RTL stages that the grade did not
need (specification section 17.4), and their rows say how they stand.

====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
G1    Serious   The block's outline holds only about        The fix table carries each fix's area,      The floorplan check on the grade
                167 um2 more at synthesis. With the die     and the trial synthesis decides the         (run 36, 46.43%) and the outline
                pinned, a grade with pipeline registers     outline. The grade synthesized at 800 ps    decision's figures in
                fails the floorplan window at 8,705 um2,    adds 61.3 um2 and takes 46.43% of the       specification section 17.5.
                and with the die sized from its area it     block's core, so it keeps the block's die
                fails the frozen outline.                   and pins. The die-area goal is in the
                                                            grade's own configuration.

G2    Serious   The workload run allows 21 cycles above     The grade's added cycles go into its own    The grade's workload run (9,907
                the block's 9,907, not 11,000. A fix that   budget, held by its own workload run        cycles, runs 35 and 36) and
                adds 32 cycles fails the bench, and a       (test=workload_1g25), and fault R3 is       fault R3 failing that run
                bound of 11,000 lets fault R3 (about 350    pointed at that run. The grade adds no      (runs 35 and 36).
                cycles) pass.                               cycle, so its budget is the block's.

G3    Serious   A power goal that assumes recovery at       The locked figure is a ceiling of           The sign-off's power goal on the
                800 ps takes back all that it did at        46.0 mW. Recovery was measured at 800 ps    grade (run 36) and the recovery
                888.8 ps is unfounded, and each added       on release 1.3's routed database before     measurement on release 1.3's
                register costs power.                       any change (1 threshold step, 997           database (run 33).
                                                            downsizes), and the grade's own layout
                                                            recovers after its tree.

G4    Serious   The pass's one free cycle cannot go to      The free cycle, if used, goes to sums and   Section 17.6's pass, the grade's
                the multipliers, which the requirements     scaling. The grade closes the multipliers   bench (9,907 cycles), and the
                hold to two stages.                         and the sums by synthesis and sizing, so    multipliers' class slack at
                                                            the free cycle is not used and the          sign-off (run 36).
                                                            multiplies stay in two stages.

G5    Serious   A parameter alone would verify one          A grade pipeline must come by a define      The equivalence proof of the
                pipeline and synthesize another.            that sets a parameter's default. The        grade's netlist in CI and in
                                                            grade has no pipeline of its own (its RTL   the sign-off (run 36). The fault
                                                            is the block's), so there is no define      planting a description without
                                                            and every reader takes the same RTL.        its define was run with the
                                                                                                        chirp restructure (run 35) and
                                                                                                        went with it.

G6    Serious   The shared Makefile and settings hold one   Period, functional constraints, margins'    The rebuilds of both released
                period and one set of margins, so the       period and layout settings are level        levels with every checksum of
                grade would be laid out at 888.8 ps, or a   values with today's defaults, and each      integration notes section 13
                margin changed for it would lay out both    level's settings are stamped in its own     (runs 32 and 37).
                released levels again.                      build folder.

G7    Minor     A third level in CI would run about 24      CI's level list is its own. The grade       CI's wall time on landing, in
                minutes.                                    runs its bench with mutants and coverage,   runs/ (run 38).
                                                            its synthesis, the early sign-off on its
                                                            netlist and the equivalence proof.
====  ========  ==========================================  ==========================================  ==================================

10 Review of the grade's release
================================

The plan to release the grade as version 1.4 was reviewed once against the
requirements, the Makefile, the layout make include, the constraints, the
sign-off configurations, the views, the run records and the sign-off
command's help, for failures in ordinary operation, at limits and mode
changes, and against the budgets. Its plan covered the grade's locked limits
with a die-area goal and a 44.0 mW power goal, its constraints, hand-off
views, integration notes, a second run with the release bars and a clean
rebuild of three levels. Each finding below is covered by the check or run in
its row.

====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
H1    Serious   A pending row cannot give SIGNOFF OPEN      Release 1.4 is cut only when the grade      The grade's release-bar verdict
                under the release bars, since               passes the release bars with nothing        (run 39) and the clean rebuild
                ``--release`` fails any open item and       pending. A row left after three attempts    of three levels (run 41).
                ``make signoff`` exits 1 if any level       would stay listed with its figure, and
                fails, so a clean rebuild with an open      the released levels would stay at 1.3.
                grade could never pass.

H2    Serious   A release-bar run in the working folder     Run 36's checksums were written first,      The checksum comparison of run
                re-reads run 36's layout, so the record     the grade was laid out again from an        39 against run 36 and its
                check compares run 36 with itself and the   empty build folder, and the views were      record and rebuilt checks
                views with their own copies. The            committed only once every checksum was      (runs/, release 1.4 record).
                record's 2% bar (0.87 mW) is also wider     equal.
                than the 0.39 mW to the power goal.

H3    Serious   One functional constraint file for the      Both files stay. The grade's is held to     The level constraints check in
                block and the grade would change the        the block's line for line by a CI check     CI, and its failing case on a
                released levels' hand-off, which carries    that allows only the banner's title and     changed tap input budget.
                that file, while their other checksums      the period line to differ.
                still matched, and the grade's hand-off
                would ship no file that states 800 ps.

H4    Serious   A grade file that re-created the clock      The same check requires the period line     The level constraints check and
                but left the period of the crossing and     once, with the level's period, and          its failing case on a period
                reset bounds at 888.8 ps would pass every   rejects any other difference, so every      left at 888.8 ps, and the
                proposed proof, since the margins report    bound that reads core_period_ps takes       grade's sign-off (run 39).
                takes the make variable.                    800 ps.

H5    Serious   The three-level rebuild had no disk         The grade's build and sign-off folders      The disk figures of run 39 and
                figure, while run 24 ran out of disk in     and the fault copies' peak were measured    the free-space check before run
                the faults check with one level fewer.      in the second run, and free space on the    41, in runs/.
                                                            build's and the temporary folder's
                                                            filesystems was checked before the clean
                                                            rebuild.

H6    Minor     ``SDC_FUNC`` and ``LEVEL_SETTINGS`` were    Level values are assigned ahead of each     ``make signoff
                exported with defaults, so ``make signoff   level's include rather than defaulted, so   LEVEL=cd_tracker_1g25`` on
                LEVEL=cd_tracker_1g25`` laid out the        no level's make takes them from another     copies of the three builds
                block with the grade's constraints and      level's environment.                        (run 40), which left the
                settings.                                                                               released levels' stamps and
                                                                                                        checksums unchanged.

H7    Minor     The abstract comparison partly repeats      The hand-off compares the two delivered     That comparison in the grade's
                the frozen check, which already holds the   abstracts as whole files apart from the     hand-off (run 39) and its
                DEF's pins, pin order and outline.          lines that name them and the blockages,     failing case on an abstract
                                                            which the frozen check does not read.       with tap_data[5] moved.
====  ========  ==========================================  ==========================================  ==================================

11 Review of the ECO release
============================

The plan to make FLAGS bit 9 NEW_STATUS a metal-only change of the block,
the derivative and the grade, in the requirements' form for an ECO (the
frozen tree as it is, a patch applied to a copy, a change list per level on
its routed database and a sign-off configuration of its own with a frozen
table), and to release it as version 1.5, was reviewed once against the
requirements, the drill, the ECO stage's scripts, the floorplan and clock
gating checks, the sign-off configurations, the run records of the ECO base
and release 1.4, and the sign-off command's help. Each finding below is
covered by the check or run in its row.

====  ========  ==========================================  ==========================================  ==================================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==================================
I1    Serious   Counted as logic, an unscanned spare flop   The flop stays out of the chains at every   The floorplan and scan check of
                fails the chain check, while a stitched     level, listed with its reason in the        each ECO (runs 44 and 45) with
                one fails the tie rule, and a clk_ring      level's unscanned file, with scan enable    the listed register, the shift
                flop among clk_core flops needs a lockup    held low by its island's TIELO. The         simulation on the base chains,
                latch that metal cannot add.                check takes the used flop from the change   and the failing cases of the
                                                            list and fails on an unlisted one.          unlisted flop and of SE on TIEHI.

I2    Serious   NEW_STATUS holds on the ungated clk_ring,   The ECO's gating check reads the base's     The ECO's gating check (runs 44
                and an exception for its instance in the    list followed by the level's own entry,     and 45), its failure without the
                base's list would match an unused spare     and the base's file stays as it is.         entry, and the base list's
                on every base and fail there as stale.                                                  failure with it (stale entry).

I3    Serious   Nothing held a rebuilt base to release      Release 1.4's checksums of each level       The base check in every ECO run,
                1.4's masks, so a routing setting for the   (DEF, GDS, netlist, SPEF and hand-off       its stop on a changed hand-off
                change in the common settings would lay     views) are committed, and make compares     file, and the frozen check of
                every base out again and both sign-offs     the base with them before the ECO stage.    each ECO against the masks that
                would still pass.                           The change's layers stay in its own         its nets never reached.
                                                            routing file, and the frozen table names
                                                            every mask left alone.

I4    Serious   The ECO stage's outputs depend only on      Each ECO's checksums were written after     The checksum comparison of run
                the base, the list and the scripts, so a    its first run, its folders and copy were    44 against run 43 (runs/, record
                second sign-off in the same folder would    deleted, and it was run again; the views    of release 1.5).
                re-read the first ECO.                      were committed only once every checksum
                                                            was equal.

I5    Minor     Dropping the grade's mutants from CI        CI applies the patch to a copy and runs     CI's recorded wall time (run 46).
                would remove a check.                       its model checks once and its bench for
                                                            the block and the derivative. The grade's
                                                            copy is the block's RTL with the same
                                                            patch.

I6    Minor     No disk figure existed for an ECO           Disk use was sampled during the first       The disk figures of runs 43 and
                sign-off.                                   ECO runs, and every ECO builds under        44 in runs/.
                                                            build/eco, outside the bases' folders,
                                                            after the bases in ``make signoff``.

I7    Minor     The lock check has nothing to compare in    The copy step refuses a patch that          That refusal on a patch that
                a copy, so a patch could change a limit     touches tb/ or a limits file.               changes tb/run_bench.sh.
                unseen.

I8    Minor     A used gate may push a kind's reach past    The reach after the change is reported      The reach figures of each ECO
                30 um.                                      per kind, with the kinds beyond the bound   (run 44).
                                                            named, as the room for a further change.

I9    Minor     The expected failure on the base accepted   Every failed item must name the read of     The changed bench on each base
                any gate-level failure.                     register 0x11.                              (runs 44 and 45).

I10   Minor     The test patterns change either way,        The integration notes list the changed      Integration notes, section 15.
                since a chain flop captures bit 9 of the    capture of read_value[9] and the untested
                read value.                                 faults for the top.

I11   Minor     The first plan withheld the release on a    A level whose change missed after three     The pending list and the README
                single miss.                                attempts would stay listed with its best    at release 1.5.
                                                            figure, and its README row would keep
                                                            release 1.4 as the one to integrate.
====  ========  ==========================================  ==========================================  ==================================

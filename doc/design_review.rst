.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

======================
gmp_port Design Review
======================

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Rows 1 to 14 are the faults found then, and rows 15 to
20 come from a second reading of the corrected plan. Each row gives the
failing case, its severity, the fix now in the gmp_port Specification, and the
test or run that covers it. Test names are those of the top-level testbench,
whose five runs each take several tests in turn (test=overflow runs in the
run workload+overflow+impairments+crc_errors, test=map_change in
maps+map_change+late_commit, test=registers in alignment+registers+staging, and test=resets_alone
in resets_minimum+resets_alone). Release 1.1 adds a sixth run, startup, which
the rows that it covers name with their checks. A row stays open until its covering test or
run has passed. Rows 21 to 23
were found by reasoning while the map handover was built, and each was shown
by a directed simulation before and after its fix. Rows 24 to 34 were found
after the RTL freeze by directed tests, a trace of the bench, a netlist
check and the layout runs, and rows 25 to 27 led to the RTL changes after
the freeze that the README lists. Rows 35 to 39 come from a review of the
release 1.1 change (gmp_port Specification, section 14) given the
requirements, the plan and the changed sections, and row 40 was found when
the change was built. Rows 41 to 44 come from a second review of the written
rules of release 1.1, given the same documents, and rows 45 and 46 from the
bench runs of the changed RTL. Rows 47 to 53 come from a review of the
release 1.2 change (gmp_port Specification, section 15) given the
requirements, the plan and release 1.1 as it landed. Rows 54 to 58 come from
a reading of release 1.2's RTL against the gmp_port Interface, given the
requirements and release 1.2 as it landed. Release 1.3 mends rows 54 and 55
in metal and leaves rows 56 to 58 open. Rows 59 to 63 come from a review of
the release 1.3 change (gmp_port Specification, section 16) given the
requirements, the plan and release 1.2 as it landed. Release 2.0 mends rows
56 to 58 and 64 in the base layers. Rows 65 to 70 come from a reading of
release 1.3's RTL and constraints against the gmp_port Interface and
Integration Notes, given the requirements and release 1.3 as it landed, and
rows 71 to 74 from a review of the release 2.0 change (gmp_port
Specification, section 17) given the requirements, the plan and release 1.3
as it landed. Rows 75 to 77 were found while the change was built, and rows
78 and 79 by its first clean sign-off run. The bench
runs that cover them are reset_startup, held_cnd_freeze, rx_jc_map_change and
back_to_back_commit, each of which fails on release 1.3's RTL (``make
bench-release-1.3``), where every other run passes but the identity run,
which reads release 1.3's revision, and the run of row 75. Release 2.1 mends
row 75 in the base layers. Its bench run late_start_cm, which follows the
drift run in the run drift+late_start_cm, fails on release 2.0's RTL (``make
bench-release-2.0``), where every other run passes but the identity run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 15 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - 1
     - The receive port marks frames, not multiframes. With a marker every
       1,524 cycles every frame looks like frame 0, so frame 1 of a slice,
       which starts on slot 12, is demapped as if it began on slot 0, and the
       JC of a tributary whose last slot is 19 is looked for in the wrong frame.
     - Serious
     - One frame start per slice. The frame number comes from OMFI, with lock
       after two consecutive values and unlock after three mismatches. The
       stream is demapped only while all lanes agree, and is stuff with an
       alarm otherwise.
     - test=maps (slots 12 and 19), test=alignment
     - Passed (bench at commit 56a4396)
   * - 2
     - The receive side could not see the read pointer. With Cm frozen below
       the received rate the store fills in about 8 multiframes, the next word
       overwrites an unread row, and the transmit side computes a fill of 17
       and later sees an empty store at 32 words.
     - Serious
     - 80 Gray read pointers cross into clk_rx. The full test is made at a
       word's first data block, and a word that finds the store full is
       dropped whole and counted.
     - test=overflow
     - Passed (bench at commit 56a4396)
   * - 3
     - A reset of one data side alone broke the pointer pair. A transmit reset
       set the read pointer to 0 with the write pointer at 25, a fill of 25 in
       a 16-word store. A receive reset moved the Gray write pointer from 25
       to 0, three bits at once, and set the bank count back.
     - Serious
     - Each data-side reset is also synchronized into the other data domain.
       Every store restarts empty with both pointers at zero, and the
       transmit side ignores the bank count until a full multiframe after a
       receive reset.
     - test=resets_alone, test=resets_minimum
     - Passed (bench at commit 56a4396)
   * - 4
     - With rst_rx_n held for 10 ms, an AXI read of a receive counter waited
       for a handshake that the receive side could not answer. After release
       the receive side ran with the reset-value map while the registers
       showed the programmed one.
     - Serious
     - The receive reset state is synchronized into clk_cfg, and accesses to
       receive resources end at once with SLVERR. The receive side takes the
       committed map again at its first multiframe start after release.
     - test=resets_alone, test=registers
     - Passed (bench at commit 56a4396)
   * - 5
     - A slot change written in transmit frame 10 took effect at once on
       clk_tx, in the middle of a word, while the receive side changed a
       multiframe later. A tributary could go a whole multiframe without a Cm.
     - Serious
     - The map is written to a shadow copy and committed by one write. Each
       side switches at its own multiframe start, touched tributaries are held
       as stuff until both sides have switched, and their pointers restart
       together.
     - test=map_change
     - Passed (bench at commit 56a4396)
   * - 6
     - Nothing at the boundary showed the phase of clk_cfg. An AXI master
       with its own divider in the opposite phase misses the 710 ps budget by
       a full clk_tx period.
     - Serious
     - Output cfg_phase on clk_tx marks the clk_tx cycle that starts a clk_cfg
       period. The divider rule is that of row 16.
     - Routed timing runs with cfg_phase on clk_tx, test=registers with the
       master on clk_tx
     - Passed (sign-off slack check on layout run 14, bench at 56a4396)
   * - 7
     - The two-deep store band takes 58% of the core. With all logic in the
       south strip, that strip reaches about 75%, over 80% after repair, or
       the placer fills the channels that the macro pins need.
     - Serious
     - The band is a region of its own. Each 14 µm channel holds its
       column's store routing logic, about 400 µm², so both regions sit near
       62%, and other logic is kept out of the channels.
     - Placement run (utilization by region, overflow at the channel mouths)
     - Passed in layout runs 2, 6 and 14 (south region 72.5% routed in run 14)
   * - 8
     - Hold at the macro inputs is 50 ps plus 8 ps of uncertainty on 3,316
       pins. Met by clock offset it costs 36 to 50 ps of the 60 ps skew at SS,
       and met by buffers it takes about 5.4% of the cell area, 8.3% with scan
       shift, against 7%.
     - Serious
     - Falling-edge input registers beside each macro, fed from rising-edge
       registers with no logic between, give half a period of hold margin.
     - Routed timing runs (hold by macro at SS, TT and FF), hold-buffer share
     - Passed in layout runs 6 and 14 (hold by macro, worst 11.3 ps at FF in
       run 14, hold buffers 2.55%)
   * - 9
     - A corrupted Cm with bit 13 set (9092) reached the distributor, so every
       position became data and the store drained. An offset could also take
       Cm past 952.
     - Moderate
     - Corruption flips bits of the transmitted JC only, after the CRC. The
       distributor takes the offset or frozen Cm saturated to 0 to 952.
     - test=impairments
     - Passed (bench at commit 56a4396)
   * - 10
     - In filter mode the loop filter lowered its output and cancelled an
       offset within a few multiframes.
     - Moderate
     - The filter is held while an offset or freeze is active. The final rule
       is that of row 19.
     - test=impairments
     - Passed (bench at commit 56a4396)
   * - 11
     - Pass-through after a receive CRC-8 failure sent the failed value (373
       for 885) with a new, good CRC.
     - Moderate
     - Pass-through carries the Cm that the receive side applied, which is the
       previous value after a failure. The transmit side forms a new CRC over
       what it sends, and the received CRC status is reported in RX_JC only.
     - test=crc_errors
     - Passed (bench at commit 56a4396)
   * - 12
     - Pass-through with clocks 100 ppm apart drifts by 0.09 words a
       multiframe and slips after about 89 multiframes.
     - Moderate
     - None in the design, because the received Cm is correct for the
       received clock. The specification states that pass-through is exact
       only with the framer timed from the received signal, and each slip is
       counted as an overflow or underflow.
     - test=drift
     - Passed (bench at commit 56a4396, test=drift at a 5% offset)
   * - 13
     - Event counters in the single-port state macros. 80 underflows in one
       32-cycle round need 160 accesses, and a round has 32.
     - Moderate
     - Small pending counts per tributary in registers, flushed to the macros
       in turn.
     - test=overflow (all 80 tributaries underflowing during a receive reset)
     - Passed (bench at commit 56a4396)
   * - 14
     - In shift mode the clk_cfg sinks lose the divider's 85 to 95 ps, so the
       clk_scan skew is at least 85 ps.
     - Moderate
     - A matched delay on the clk_scan input of the clk_cfg clock mux, and one
       target latency for every tree.
     - Clock-tree timing run (skew in shift mode at SS and FF)
     - Passed in layout runs 6 and 14 (clk_scan skew 39.3 ps at SS in run 14)
   * - 15
     - The full and empty tests used pointers that had not yet counted the
       word in progress. When one word ends and the next starts in the same
       cycle, a store at fill 1 could be read for a word not yet written, and
       a fill of −1 was read as 31.
     - Serious
     - Local next-word pointers give the addresses and the full and empty
       tests. The Gray pointers are published only after a word's last block.
     - test=overflow with the pointer assertions
     - Passed (bench at commit 56a4396)
   * - 16
     - Asserting the transmit reset could cut a clk_cfg pulse short, and it
       stopped clk_cfg during a transmit reset alone.
     - Serious
     - The divider is held low only while the transmit and configuration
       resets are both asserted, each brought into clk_tx through a plain
       two-stage synchronizer. clk_cfg never gets a short pulse and runs
       through a transmit reset alone.
     - test=resets_alone, test=resets_minimum
     - Passed (bench at commit 56a4396)
   * - 17
     - Port timing did not close with 380 ps of insertion delay. tx_data kept
       28 ps at SS, and hold at rx_data needed about 370 ps of added delay on
       325 inputs.
     - Serious
     - Port budgets count from the mean clock arrival at the port registers,
       which is the sign-off convention. The tree target is set from the port
       budgets, and port register setup and hold are part of them.
     - Placement and clock-tree timing runs
     - Passed (sign-off slack check on layout run 14, port budgets from the
       mean arrival)
   * - 18
     - There was no stable copy of the committed map. A configuration reset
       followed by a receive reset gave the receive side an empty map, and a
       map partly rewritten after the commit could be taken.
     - Serious
     - A committed copy separate from the shadow, loaded only by a commit and
       not cleared by the configuration reset. A new commit is refused while
       one is pending.
     - test=map_change, test=resets_alone
     - Passed (bench at commit 56a4396)
   * - 19
     - Holding only the integrator left the proportional term free to cancel
       an offset.
     - Moderate
     - While an offset or freeze is active the whole filter output is held,
       and the offset applies to that held Cm.
     - test=impairments
     - Passed (bench at commit 56a4396)
   * - 20
     - Reading began from an empty store, so in pass-through an ordinary
       change of Cm later inserted a false word.
     - Moderate
     - After every store restart, zero words are sent without taking data
       until the tributary holds 8 words, and they are not counted as
       underflows.
     - test=maps, test=crc_errors
     - Passed (bench at commit 56a4396)
   * - 21
     - A commit under traffic. The receive side cleared a touched write
       pointer at its switch, a multi-bit Gray jump, while the transmit side,
       not yet switched, still read that tributary with the jumping pointer
       and saw a false fill of up to 23 words.
     - Serious
     - Both sides hold touched tributaries from the end of their comparison
       walk, and the receive side switches at least 64 cycles after its walk.
     - test=map_change
     - Passed (bench at commit 56a4396)
   * - 22
     - A COMMIT written while the receive side is in reset. The receive side
       samples the committed copy after its reset with no request open, so a
       commit landing then could give it a mixed map.
     - Moderate
     - COMMIT completes with SLVERR while either data side is not ready.
     - test=resets_alone, test=registers
     - Passed (bench at commit 56a4396)
   * - 23
     - A transmit reset while a commit is pending. The transmit side took the
       new map at its first multiframe without holding anything, so the later
       receive switch moved a pointer that it was reading.
     - Serious
     - After a transmit reset with a commit pending every tributary is held
       until the release.
     - test=resets_alone
     - Passed (bench at commit 56a4396)
   * - 24
     - A TX_JC read while a tributary's Cm and CnD change. The decision
       writes CnD and fill into the state row a frame before the JC goes out,
       but the Cm field came from the distributor's register, which takes the
       new Cm only at the start of the JC frame. For about one frame a read
       returned the old Cm with the new CnD, a pair never sent.
     - Moderate
     - A read takes the Cm from the lane that stages or sends the
       tributary's JC, and otherwise from the distributor, so all three fields
       belong to the latest decision. A held tributary reads Cm 0 and CnD 0.
     - test=registers (jc_reads_across_update)
     - Passed (bench at commit 91260c1)
   * - 25
     - The floorplan sized the core from each netlist's cell area, so any
       netlist after the freeze, or an ECO, moved the outline and all ten
       store columns. A core 100 sites wider gives a die of 276.156 x
       157.14 µm (43,395 µm²), over the specification's 42,550 µm².
     - Serious
     - The outline is fixed at the freeze's figures, core 266.436 x
       152.82 µm and die 270.756 x 157.14 µm, derived in section 10.1 of the
       gmp_port Specification. The floorplan check fails any other core or
       die, shown once on a moved outline.
     - Floorplan check, sign-off goals check (die_area_um2)
     - Passed (clean sign-off run, layout run 22)
   * - 26
     - A write to IMP_LOW or IMP_HIGH with partial strobes. The RTL merged
       the strobed bytes with the tributary's stored program instead of the
       staging register, so a program staged and then patched byte by byte
       took bytes that were never written to staging (read back 0x0055FC05
       for 0x01000305, and the port sent JC that no written program explains).
     - Moderate
     - Both staging words are registers that take exactly the strobed
       bytes. IMP_HIGH applies the pair. A write with no strobes changes
       nothing, and a transmit reset clears staging.
     - test=staging
     - Passed (bench at commit 66e7716; failed at 711df9d)
   * - 27
     - The synthesized netlist held 52 registers that nothing read (byte
       offsets of the access addresses, write data above every field,
       undefined JC bits, two context byte enables), and 15 more that only
       held a constant.
     - Minor
     - Each removed at its cause in the RTL. A netlist check lists every
       register with no reader and fails on any, shown once on a bad netlist.
     - make check-unread-registers (0 of 25,196)
     - Passed (synthesized netlist of commit 91260c1)
   * - 28
     - A drop of tributary 72 at about 90 µs in the workload run. After a
       store restart the transmit side sends Cm 0 until a received Cm
       arrives, so start-up cannot end and the store overflows for a
       multiframe (1,711 words counted). Start-up then ends with 16 words
       held instead of 8, and while the filter drains about one word a
       multiframe, single words are dropped and counted (word 2822,
       OVERFLOWS[72] = 1,712).
     - Moderate
     - Release 1.1. In start-up a word start that takes no word discards
       the oldest word once it finds 9 to 16 words, and after a transmit reset the
       receive side drops uncounted until the transmit side has taken its
       map again (gmp_port Specification, section 14, and rows 35 to 40). The
       bench checks that every counted drop finds the store full.
     - Run startup (OVERFLOWS 0 and no lost word after power-on, a receive
       reset alone, a transmit reset alone, both resets with late markers
       and a map change, with clk_rx at +100 and −100 ppm and 1-slot and
       80-slot tributaries), drop check in every bench run
     - Closed by release 1.1 (bench of release 1.1, run startup: OVERFLOWS
       unchanged through every clean start-up)
   * - 29
     - The bench opened each loss window at the lane event that it marks, so
       words that arrived up to eight windows earlier were taken for
       overflows although their stores held 2 or 3 words (tributaries 10 and
       13 at the late frame start of the alignment run).
     - Minor
     - The loss window opens two rounds before its lane event, and every
       counted drop must find the store full.
     - test=alignment
     - Passed (bench at commit 66e7716)
   * - 30
     - A COMMIT that reaches the transmit side in frame 19, after the frame 0
       decision scan has begun. Without the arming fix of commit 56a4396 the
       map switched at the next boundary, with decisions made on the old map.
       No test covered the fix.
     - Serious
     - The transmit map switches only at a boundary for which it was armed
       before frame 19's scan. A directed test commits 500 cycles into frame
       19 and checks COMMIT and the mode of each JC. With the fix reverted in
       a scratch copy it fails 4 checks.
     - test=late_commit
     - Passed (bench at commit 66e7716)
   * - 31
     - Seven mutants survived the bench: tx_position:204, rx_lane:141,
       tx_distributor:44, reset_sync:18, justification_decode:240,
       store_write:158 and config_regs:458 (line 445 after the staging
       change). The one at reset_sync:18 shows
       that a bad marker period ending right after a transmit reset is lost
       from ALARMS.
     - Minor
     - Tests catch rx_lane:141 (lanes 1 and 3 relock together) and
       justification_decode:240 (RX_JC reads under CRC-8 errors). The
       equivalence proofs in tools/ prove tx_position:204, store_write:158
       and, in functional mode, config_regs:458. Section 10 of the gmp_port
       Interface now states that an event in the first clk_cfg cycles after a
       data-side reset may be lost. tx_distributor:44 stays undecided.
     - Mutant check, tools/mutant_proofs.sh
     - Open for tx_distributor:44 and reset_sync:18
   * - 32
     - The M8 and M9 mesh repeated every 10.8 µm from the west edge, drifted
       against the 26.64 µm column pitch and left the east store column
       without M9 (11.0 of 12.6 mV at store macro 18). The tree builder put
       the channel clock buffers outside their fences, in a strip that drew
       8.4 µW/µm² along the band's south edge.
     - Serious
     - The mesh repeats at a third of the column pitch, with an M9 pair on
       every column and every core edge. The tree is built with the channel
       fences lifted, so its buffers stand beside their sinks. M5 stays at
       2.7 µm, since 4.05 µm failed the IR limit (layout run 20).
     - Sign-off IR check
     - Passed (clean sign-off run, layout run 22, 1.15% VDD, 1.17% VSS)
   * - 33
     - Section 9 of the gmp_port Interface said that accesses are served in
       the order presented, but a write waiting behind a held response is
       served before an earlier read, and a read goes ahead of a write whose
       data is late.
     - Minor
     - Section 9 states write first among waiting requests, and when a write
       counts as presented.
     - test=registers (read_then_write_behind, read_beside_address)
     - Passed (bench at commit 66e7716)
   * - 34
     - Section 11 of the gmp_port Interface did not state the outcome of a
       data-side reset during a pending commit, a commit straight after
       another, a configuration reset during a write, a staging write while
       a program is applied, or a counter read while it counts.
     - Minor
     - Rows added to section 11, each with its outcome.
     - test=commit_pair, stage_while_applied, reset_during_program_write,
       read_counter_run, resets_alone
     - Passed (bench at commit 66e7716)
   * - 35
     - A transmit reset of 16 cycles in traffic with a received Cm of 900.
       The cadence restarts only at the second marker and the map is taken
       again at a multiframe start, so no transmit round runs for one to two
       marker periods while the receive side keeps writing. Each tributary
       overflows by 900 to 1,800 words before any discard can run. Power-on
       and both resets with late markers are the same case.
     - Serious
     - The receive side drops every data word uncounted from the transmit
       reset until the transmit side has taken its map again, through a flag
       that a new two-stage synchronizer carries into clk_rx. The crossing
       has its own row in section 9 of the gmp_port Specification and its
       own entry in the sign-off configuration.
     - Run startup (power-on, transmit reset alone, both resets with late
       markers: OVERFLOWS 0, no lost word)
     - Passed (bench of release 1.1, run startup)
   * - 36
     - Freeze set on a newly added tributary before its first decision holds
       Cm 0, so start-up never ends and the discard throws every received
       word away uncounted.
     - Moderate
     - No discard while the tributary's offset or freeze is enabled as its
       latest decision read them. The overflows are then counted as in
       release 1.0.
     - Run startup (freeze and offset in start-up, overflows counted)
     - Passed (bench of release 1.1, run startup)
   * - 37
     - A discard at a word start whose data word also takes a word moves the
       read pointer by two while its Gray copy is published by one, so the
       receive side sees a 15-word store until the next restart.
     - Moderate
     - A discard only at a word start that takes no word.
     - Bench assertion in every run: the read pointer moves at most once a
       round, and the published Gray pointer equals it at every round start
     - Passed (assertions in the read pointer unit, every bench run of release 1.1)
   * - 38
     - A new fill test for 8 words or more needs 80 clk_tx flops, which
       change the scan chains and the clock tree, or an unregistered compare
       on the path that release 1.0 moved a cycle ahead.
     - Moderate
     - The registered start-up test (8 words or more) is reused, and no flop
       is added for the test.
     - ECO figures of the layout in the gmp_port Layout Runs (cells and flops
       added, setup slack at SS on the read-pointer paths)
     - Passed (no flop for the test; clean sign-off run of release 1.1, gmp_port Layout Runs, section 18)
   * - 39
     - Section 5 of the gmp_port Interface let words leave the store only
       when taken, so the first word sent after start-up was the first word
       accepted. With the discard it is a later one, and a bench written from
       that section reports the discarded words as lost.
     - Moderate
     - Section 5 of the gmp_port Interface states the discard rule, the
       range of the first word sent and byte-exactness from it.
     - Run startup (first word sent in the stated range, byte-exact from it)
     - Passed (bench of release 1.1, run startup)
   * - 40
     - The offset-or-freeze gating needs the enable of every tributary at
       every word start, but the program sits in the single-port impairment
       macro, which the decision reads once a multiframe. The draft of the
       change expected only the two synchronizer flops.
     - Moderate
     - 80 clk_tx flops hold the enable that each tributary's latest decision
       read, and the transmit reset clears them. They are scan flops in
       clk_tx chains (gmp_port Specification, section 14).
     - Run startup (freeze and offset in start-up), ECO figures of the
       layout in the gmp_port Layout Runs (flops added)
     - Passed (bench of release 1.1, run startup; 83 flops in the layout of release 1.1)
   * - 41
     - A transmit reset, then a commit while the map is not yet taken. The
       transmit side takes its map at the second marker and clears the
       restart flag, but holds every tributary until the release. The
       receive side writes untouched tributaries, the transmit side
       discards from them, and at the release it restarts them all: a read
       pointer at 16 jumps to 0, two Gray bits at once, with the write
       pointer at 25, and about 9 overflows are counted.
     - Serious
     - The restart flag stays set until the release of a commit that was
       pending at the transmit reset (gmp_port Specification, section 14.3;
       gmp_port Interface, section 5).
     - Run startup (transmit reset with a commit pending: OVERFLOWS 0)
     - Passed (bench of release 1.1; the check fails on the RTL that cleared the flag at the map take)
   * - 42
     - In start-up at a received Cm of 952 with a marker period of 32,667, a
       gap of 128 cycles in rx_valid and the catch-up that follows leave
       about 11 words tested and 12 held, outside the stated range of the
       first word sent.
     - Moderate
     - Section 5 of the gmp_port Interface states the range and the
       no-overflow rule under a bound on the receive side's bursts, and how
       far a gap moves the range.
     - Run startup at a marker period of 32,667 (receive reset at a
       received Cm of 952, then a gap of 128 cycles in rx_valid while the
       stores fill and the transmit side still sends Cm 0, with the windows
       of the gap sent at the full rate after it). The first word sent must
       lie within 8 to 16 words, the range that section 5 states for a gap
       of four rounds, with OVERFLOWS 0. Case startup_gap_unallowed of make
       check-bench-faults holds the same run to 8 to 12 words.
     - Passed (bench at commit 39dd41e). The case is reproduced: the first
       words sent on the ten tributaries lie 12 to 15 words back, and with
       the gap allowance taken out of the check the run fails with 3 errors.
       The fix is in the interface alone, so there is no RTL without it to
       run.
   * - 43
     - A tributary runs with freeze enabled, is removed from the map, freeze
       is turned off and the tributary is added again. Its flag still holds
       the old freeze until its first decision, so no discard runs and
       about 560 overflows are counted.
     - Moderate
     - Every store restart of the tributary, and the receive reset, clear
       its flag (gmp_port Specification, section 14.2).
     - Run startup with the whole tributary first (returned after a
       freeze). The tributary with the latest JC frame returns through a
       commit late in frame 19, so its release comes with the transmit
       switch, after the receive side has accepted its Cm, and its first
       decision comes only at its JC frame. OVERFLOWS 0 and byte-exact from
       the first word sent. Case startup_flag_kept of make
       check-bench-faults runs it on the RTL without the clear.
     - Passed (bench at commit 39dd41e). On the RTL whose flag neither a
       restart nor a receive reset clears, the run fails with 1 error
       (OVERFLOWS 682 on the returned tributary) and every other run
       passes. No run shows the clear at a receive reset, because every
       mapped tributary has a decision before its store fills again from
       the second receive multiframe after the reset.
   * - 44
     - A tributary still in start-up is touched by a map change. The receive
       side clears its write pointer at its switch while the transmit side
       still holds the old read pointer, so the tested fill reads 20 and the
       transmit side discards down to 8 before the release. The
       specification said the fill lies in 0 to 16.
     - Minor
     - The specification states the window before the release in which the
       tested fill can read above 16, and that the release restarts both
       pointers, so no word is lost.
     - Run startup (map change during start-up: OVERFLOWS 0, byte-exact
       from the first word sent)
     - Passed (bench of release 1.1, run startup)
   * - 45
     - A 1-slot tributary at Cm 17 after a map change. Each word that
       arrives is discarded at the tributary's next word start, which is
       nearly always stuff, so the tested fill is 7 whenever a data word
       starts, start-up never ends and the tributary sends no data (bench run
       maps, 4 multiframes without a data word).
     - Serious
     - The discard needs 9 words or more, so 8 stay for the data word that
       ends start-up. The register of the empty test holds that test in
       start-up, where nothing underflows, so no flop is added.
     - test=maps (mixed sizes: every tributary delivers data), run startup
     - Passed (bench of release 1.1, test=maps and run startup)
   * - 46
     - A map change touching a tributary in start-up: the transmit side
       restarts its read pointer at the release while the receive side
       restarts the write pointer a few cycles later, so the tested fill
       reads the old write pointer, far above 16, and discards run the read
       pointer past the write pointer (bench runs alignment and resets_alone:
       words out of order and drops with the store not full).
     - Serious
     - No discard on a tested fill above 16.
     - test=alignment, resets_alone, run startup
     - Passed (bench of release 1.1, test=alignment and resets_alone)
   * - 47
     - The M9 supply straps end 2.15 µm inside the die (y = 2.151 to
       154.989 µm of 157.14 µm). With M9 open in the abstract only over each
       pin, a chip M9 strap on the same centre meets the obstruction at the
       block's edge and must stop there, so the block's strap joins nothing.
       Vias from the Pad layer do not fit either, since the VDD and VSS
       centres are 2.6 µm apart and the Pad layer needs 2.0 µm of spacing.
       The draft also took 0.04 µm for the spacing of M9, whose wide-metal
       spacing is 1.0 µm.
     - Serious
     - The abstract opens M9 in a column over each supply strap from the
       die's south edge to its north edge, the strap's width plus 1.0 µm on
       each side (gmp_port Specification, section 15.8).
     - Abstract script (make check-abstract) on the released LEF, every
       supply column free of M9 obstruction from edge to edge; failing on a
       bad LEF in tests/cases
     - Passed (abstract script on the abstract of layout run 25 in its clean
       sign-off run, 60 supply columns free; it fails on the bad LEF of
       tests/cases with 6 overlaps, and on release 1.1's abstract with 60)
   * - 48
     - A store channel is about 68 µm tall and 15 µm of logic wide, so with
       one group at mid-height a cell at its north end is 34 µm from a
       spare. On a grid of 20 µm the centre of a square is 14.1 µm from its
       groups, plus up to 2.6 µm along a group of 5.3 µm, 16.7 µm in all,
       over the rule of 15 µm.
     - Serious
     - A grid of about 16 µm over the south region (about 100 groups) and
       three groups in each channel, about 130 groups and 190 µm², 1.1% of
       the cell area.
     - Spare report on release 1.2's layout, every logic cell within 15 µm
       of a spare of each kind, by region; failing on a bad DEF in
       tests/cases
     - Passed (spare report on layout run 25, no logic cell farther than
       15 µm, farthest 14.0 µm in a channel and 13.0 µm in the south region;
       it fails on a bad DEF of tests/cases)
   * - 49
     - On the next release's metal-only ECO a used spare becomes logic, and
       the nearest free spare of that kind for its neighbours lies one pitch
       away, beyond 15 µm. The sign-off of the release that the spares exist
       for would then fail the spare report.
     - Serious
     - The distance rule holds on release 1.2's layout. On an ECO layout the
       report checks that every unused spare is unchanged in kind, place and
       tie-off, and gives the distance coverage as a figure.
     - Spare report in its ECO mode, failing on a moved and on an untied
       spare
     - Passed (the ECO mode fails on a moved and on an untied spare of
       tests/cases; no metal-only ECO layout exists yet)
   * - 50
     - The testbench patch also changes the reference model
       (model/gmp_model_pkg.sv, arrivals_between and three other functions
       that the bench calls), and the build reads three more files in eco/:
       release 1.0's pin extract, the recorded figures of the release 1.0
       base and the design description. Folding only rtl/ and tb/ breaks the
       bench, emptying eco/ stops the build, and without the pin extract the
       pin placer's pins differ from release 1.1's and the frozen pins and
       pin order checks fail.
     - Serious
     - Every file that the patches touch is folded, model/ included. The
       three files move out of eco/ to flow/, runs/ and the top of the
       repository, where the build still reads them.
     - CI and the clean sign-off run on the folded sources, synthesized
       netlist equal to release 1.1's (make release-1.1-check), frozen pins
       and pin order against release 1.1
     - Passed (synthesized netlist byte-equal to release 1.1's, and frozen
       pins and pin order unchanged, in the clean sign-off run of release
       1.2; CI on the folded sources)
   * - 51
     - The channels are exclusive fences and only buffers and inverters are
       claimed for them, so detailed placement moves the spare NAND, NOR,
       XOR, AOI22, OAI22, tie and flop cells out, or the floorplan check
       fails them as foreign cells.
     - Moderate
     - The channel spares join their slice's channel fence group.
     - Floorplan check with the channel spares in place, spare report by
       channel
     - Passed (floorplan check on the placement of layout run 25 with its
       spares; spare report, no channel spare outside its fence)
   * - 52
     - Channel logic runs on the falling edge of clk_rx (macro input
       registers), the rising edge of clk_rx and the rising edge of clk_tx.
       A fix that needs a register before a macro input gets only a
       rising-edge spare, whose hold at FF is about 35 − 55 − 8 − 10 =
       −38 ps, and the buffers that would mend it cannot be added in metal.
     - Moderate
     - Each channel holds falling-edge flops on clk_rx and rising-edge flops
       on clk_tx (gmp_port Specification, section 15.5).
     - Spare report, flop kind and clock by channel
     - Passed (spare report on layout run 25, three DFFLQNx1 on clk_rx and
       three DFFHQNx1 on clk_tx in each of the ten channels)
   * - 53
     - A scan-flop spare left out of the chains fails the floorplan check's
       scan-flop count and scan-enable rule, and the shift simulation stops
       on it. The abstract's block-wide obstruction of M1 to M8 also covers
       every signal pin, so an abstract check on all pins fails a correct
       LEF.
     - Moderate
     - Spare flops are non-scan (DFFHQNx1, DFFLQNx1), out of the chains,
       with D tied. The abstract script judges the supply pins only.
     - Floorplan check and scan shift simulation unchanged on release 1.2,
       abstract script on the released LEF
     - Passed (floorplan check, 16 chains and no spare flop in them; scan
       shift simulation through all 16 chains of layout run 25; the abstract
       script judges the supply pins only)
   * - 54
     - Lanes 0 and 1 locked, with lane 1's frame start one clk_rx cycle
       after lane 0's, and three frames of bad OMFI on both. Lane 0 unlocks
       and inverts the lock-lost toggle, and lane 1 unlocks a cycle later and
       inverts it back. The pulse of 0.71 ns is half a clk_cfg period, the
       two-stage clk_cfg synchronizer misses it about half the time, and
       ALARMS bit 0 stays 0 after the lanes lock again. Two bad marker
       periods that end on consecutive clk_tx cycles lose bit 2 in the same
       way on one clk_cfg phase. Section 10 of the gmp_port Interface
       allowed a lost event only just after a data-side reset.
     - Moderate
     - Release 1.3, in metal. An inverted toggle holds for three clk_rx
       cycles (lock lost and misalignment, in rx_sequencer) or two clk_tx
       cycles (bad period, in tx_cadence), and an event within the hold is
       merged into it, since the bit is sticky (gmp_port Specification,
       section 16.2; gmp_port Interface, section 8.2).
     - Run identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs (one-cycle
       lock-loss pairs stepped across one clk_cfg period of phase, one
       bad-period pair at each cfg_phase), failing on release 1.2's RTL
       (make eco-bench-base); assertion of row 60 in every run
     - Passed (clean sign-off run of commit 3a2ecaf: the run passes on release 1.3 with every pair seen; make
       eco-bench-base: it fails on release 1.2's RTL, where 8 of the 16
       lock-loss pairs and the bad-period pair at cfg_phase 0 are lost)
   * - 55
     - rst_rx_n held low. An AXI read of 0x1500, an unmapped address of the
       receive range, returns OKAY with 0, and so do reads of 0x1808 and
       0x0A80 while transmit ready is 0. Section 9 of the gmp_port Interface
       gives SLVERR for these ranges, mapped or not.
     - Minor
     - Release 1.3, in metal. The decode of config_regs tests readiness
       before the mapped test, so the whole receive range while receive
       ready is 0, and both transmit ranges while transmit ready is 0,
       answer SLVERR (gmp_port Specification, section 16.3).
     - Run identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs (unmapped
       receive and transmit addresses read and written while each side is
       not ready), failing on release 1.2's RTL (make eco-bench-base)
     - Passed (clean sign-off run of commit 3a2ecaf: SLVERR for all twelve unmapped addresses read and
       written while their side is in reset; make eco-bench-base: 24
       errors on release 1.2's RTL, OKAY each time)
   * - 56
     - Tributary t in filter mode sends Cm 476 and CnD 640, its program
       enables freeze (IMP_LOW[t] = 0x2, IMP_HIGH[t] = 0), and a commit adds
       a slot to t. Every decision of the hold writes CnD 0 into the state
       row and keeps the held Cm, so after the hold the JC carries Cm 476
       with CnD 0 for as long as the freeze lasts, and TX_JC shows the same.
       Section 6.2 of the gmp_port Interface holds the Cm and CnD of the last
       decision before the freeze.
     - Moderate
     - Closed in release 2.0. The held Cm and CnD are written and kept by the
       same decisions: a decision that reads the offset or freeze enabled
       keeps both, any other decision writes its own pair, which is 0 and 0
       in a map-change hold. The held CnD stays in the state row, which only
       decisions write, and a spare bit of that row makes TX_JC show CnD 0
       after a decision of the hold (gmp_port Specification, section 17).
     - Run held_cnd_freeze: the case above, a freeze set during the hold
       (row 73) and the impairment program rewritten during a freeze (row
       72)
     - Passed (clean sign-off run of commit 914bf01; 28 errors on release 1.3's RTL)
   * - 57
     - RX_JC[t] shows Cm 476, and a commit removes every slot of t. After
       COMMIT bit 0 reads 0, RX_JC[t] still reads 476 until the next receive
       reset, and a tributary that the commit resized shows its old Cm until
       its first JC under the new map. Section 4.2 of the gmp_port Interface
       puts the Cm in force at 0 after a map change that touches the
       tributary.
     - Minor
     - Closed in release 2.0. The RX_JC read takes the history flag of the
       row that it reads, in the cycle of the macro read, and shows Cm 0 and
       CnD 0 while the flag is clear, so a tributary that a map change
       touched reads 0 until its first JC under the new map (gmp_port
       Specification, section 17).
     - Run rx_jc_map_change, with a resized, a removed and a moved
       tributary and RX_JC reads stepped across the first JC after the
       switch (row 74)
     - Passed (clean sign-off run of commit 914bf01; 110 errors on release 1.3's RTL, with those of
       rows 64 and 65)
   * - 58
     - A first commit touches t and is released 40 clk_tx cycles before the
       transmit multiframe start, and a second commit touching t follows
       about 24 cycles after the release. At that multiframe start the
       transmit side lets t go, and the walk of the second commit holds it
       again only about 107 cycles after the release. With an offset enabled
       and t's JC in frame 1, the JC carries the held Cm plus the offset
       while the next multiframe is distributed with Cm 0. Section 11 of the
       gmp_port Interface keeps t held until the second release.
     - Minor
     - Closed in release 2.0. A let-go waits 12 clk_tx cycles after each
       multiframe start, and then while a later commit's walk has not marked
       its tributaries, and lets go only what that walk leaves unmarked.
       Decisions wait with it, so a tributary that only the first commit
       touches keeps its outputs (gmp_port Interface, section 11).
     - Run back_to_back_commit: the case above, the second COMMIT at
       several offsets before and after the let-go start, and a tributary
       touched only by the first commit (row 71)
     - Passed (clean sign-off run of commit 914bf01; on release 1.3's RTL the run fails and
       stops at the read pointer check of row 67)
   * - 59
     - With the cases of rows 56 to 58 run only under a separate target,
       the sign-off bench, continuous integration and the release run all
       pass, and release 1.3 would be called signed off while its own bench
       shows it breaking the interface three times.
     - Serious
     - The three cases join the sign-off bench runs and stand in
       signoff/pending with their error counts. Release 1.3 is not signed off
       on them, the README says so, and no run with the release bars is made
       while they are open.
     - Clean sign-off run of release 1.3 (make signoff), showing exactly
       those three items open
     - Passed (clean sign-off run of commit 3a2ecaf: SIGNOFF OPEN with 25 checks passed; open exactly
       the three bench runs, the same runs in gatesim on both netlists, and
       coverage and mutants, which the sign-off command stops at a failing
       run, all listed in signoff/pending; coverage and mutants measured on
       the other nine runs by make check-coverage-passing)
   * - 60
     - Holding a flip for three cycles needs to know whether it came one or
       two cycles before, and the existing registers look back one cycle
       only. With one hold flop, lanes 0 and 2 losing lock two cycles apart
       give a pulse of 1418.26 ps against the clk_cfg period of 1418.4 ps,
       still lost. A hold shared by both toggles merges a lock loss into a
       misalignment and never sets bit 0. The spare flops within 13 µm of
       the lock-lost toggle are clk_tx flops, and the nearest clk_rx ones
       are 17.8 and 26.5 µm away.
     - Serious
     - Two clk_rx flops for each rx_sequencer toggle, taken from the receive
       groups and timed with their wire, and one clk_tx flop in tx_cadence
       (gmp_port Specification, sections 16.2 and 16.5).
     - Assertion in every bench run that an inverted clk_rx toggle holds
       for three clk_rx cycles and a clk_tx toggle for two; slack of the
       changed paths at every corner and mode in the clean sign-off run;
       spare report in its ECO mode (every unused spare unchanged)
     - Passed (clean sign-off run of commit 3a2ecaf: the assertion held in every run on the RTL; with the
       hold taken out it trips, make check-bench-faults; changed paths at
       every corner and mode in plan section 16.6, worst +25.6 ps setup at
       SS and +37.1 ps hold at FF in the flow's timing; sign-off slack passed)
   * - 61
     - Pairs of bit 1 events and bit 0 pairs two cycles apart give pulses of
       1418.26 to 1418.54 ps and are lost only inside a phase window of about
       0.2 ps in zero-delay simulation, never at −100 ppm, and a one-cycle
       bit 0 pair is lost only on about half the seeds, so single cases
       cannot show the fault.
     - Moderate
     - Section 8.2 of the gmp_port Interface states which cases of releases
       1.0 to 1.2 are lost only in the synchronizer's window. The others are
       shown across phases.
     - Run identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs (one-cycle
       bit 0 pairs stepped across one clk_cfg period of phase, about half
       lost on release 1.2's RTL, and one bit 2 pair at each cfg_phase), and
       the assertion of row 60 for the rest
     - Passed (clean sign-off run of commit 3a2ecaf: lock-loss pairs over one clk_cfg period of phase and
       the misalignment pair between clk_cfg edges seen on release 1.3; on
       release 1.2's RTL 8 of 16 pairs and the misalignment pair lost;
       the pairs that only metastability loses are stated in gmp_port
       Interface, section 8.2)
   * - 62
     - The bench compared ID with the RTL package's own constant, so it
       passes on releases 1.2 and 1.3 alike, and a patch with the revision in
       the wrong bits passes the bench, equivalence and the RTL check. Bits
       15 to 8 read 0x50, the "P" of "GMP", so a revision in bits 11 to 8
       breaks the name.
     - Moderate
     - The metal revision is in ID bits 7 to 4, so ID reads 0x474D5014 with
       four slices (gmp_port Interface, section 8.2). The bench holds the
       interface's value as a constant of its own.
     - Run identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs (ID read
       against the typed value), failing on release 1.2's RTL (make
       eco-bench-base)
     - Passed (clean sign-off run of commit 3a2ecaf: ID reads 0x474D5014; make eco-bench-base: 0x474D5004
       on release 1.2's RTL, 1 error)
   * - 63
     - A lane loses lock at a clk_rx edge t0 and rst_rx_n falls at
       t0 + 1.0 ns. The receive reset is seen on clk_cfg by the second clk_cfg
       edge, the cycle in which the synchronized toggle is compared, so the
       event is masked and ALARMS bit 0 stays 0, in release 1.2 and in 1.3.
       Section 10 of the gmp_port Interface allowed a loss only after a reset
       ends.
     - Moderate
     - Section 10 of the gmp_port Interface states that an event in the last
       clk_cfg cycles before a data-side reset asserts can be lost as well,
       because the mask that hides the reset's own clear of the toggle covers
       both windows. The finding gave two cycles; the bench lost a lock loss
       whose lane fell 4.26 ns, three clk_cfg periods, before rst_rx_n, on
       release 1.2 and 1.3 alike, so the interface gives three.
     - Run reset_loss (lock losses
       just before rst_rx_n, with the outcome that the interface states)
     - Passed (clean sign-off run of commit 3a2ecaf: lock losses whose
       toggle inversion came 4.96 and 7.8 ns before rst_rx_n set the bit;
       those within three clk_cfg periods may go either way, and 0.7 and
       2.1 ns were lost on both releases)
   * - 64
     - Found by the bench run of row 57, not by a reviewer. Tributary 1
       (slot 35, Cm 834) gains slot 3 from tributary 0 in a commit. When the
       transmit side restarts tributary 1 and its read pointer goes from 19
       to 0, the start-up flags still hold the test of the fill before the
       restart (13 words, "can discard") for one cycle, and a word start in
       that cycle discards from the empty store. The read pointer stands one
       word ahead of the write pointer, the fill reads 31, start-up ends, and
       the tributary sends the store's words from before the hold
       (tx_read_pointer.sv lines 99 to 112, 178 and 185 to 193, the same in
       releases 1.2 and 1.3). Sections 5 and 11 of the gmp_port Interface
       empty the store at a restart and start the tributary again in
       start-up.
     - Moderate
     - Closed in release 2.0. In the cycle of a restart the registered fill
       tests use the cleared read pointer, so no word start after a restart
       judges the fill from before it.
     - Run rx_jc_map_change: the case above, and 40 tributaries resized
       ten times, each after one multiframe and a random part of one, with
       TX_JC read throughout
     - Passed (clean sign-off run of commit 914bf01; failing on release 1.3's RTL as above)
   * - 65
     - clk_rx equals clk_tx, the marker period is 30,480 and tributary 3
       owns slots 1 and 2 of slice 0 at an upstream Cm of 400 in filter
       mode. rst_rx_n is low for 16 clk_tx periods from 4,572 valid cycles
       before a receive multiframe start. The decisions use the received
       values only after two changes of the receive multiframe count since
       the reset, and start-up can end on a data word of a multiframe whose
       Cm was decided before the restart, after which the decisions fall to
       Cm 0. OVERFLOWS[3] reads 792. Section 5 of the gmp_port Interface
       counts no overflow through such a start-up, and section 6.1 uses the
       latest received values. At power-on start-up also ended one
       multiframe late.
     - Serious
     - The first change of the count after a reset marks the received
       values usable, and start-up ends only once the tributary's latest
       decision used received values or an offset or freeze held it
       (gmp_port Interface, sections 5 and 6.1).
     - Run reset_startup (the case above and a receive reset from frame 8);
       the power-on cases of runs held_cnd_freeze and rx_jc_map_change
     - Passed (clean sign-off run of commit 914bf01; 145 errors on release 1.3's RTL)
   * - 66
     - 27 one-slot tributaries run at a marker period of 30,480, then one
       marker comes a cycle late. The position runs into a frame 0 of its
       own and the late start begins frame 0 again a cycle later, which
       takes a JC copy already cleared, so frame 0 sends zero JC bytes while
       TX_JC shows the decision. A start that cuts a multiframe before frame
       19 sends the JC staged for another frame, and the next multiframe is
       not distributed by the Cm that its JC announced (gmp_port Interface,
       sections 3.3, 3.5, 6.3 and 7).
     - Serious
     - Frame 0 repeats the latest frame 0 where a start finds its decisions
       not made, a frame start that meets a running scan is kept and
       scanned next, and the distributor takes a tributary's Cm once its JC
       has been sent whole. Section 7 of the gmp_port Interface states what
       the cycles after the 30,480th carry and which JC a start follows.
     - Run back_to_back_commit: a marker one cycle late, a period of 41,234
       and a restart after a bad period at another period, each judged by
       section 7
     - Passed (clean sign-off run of commit 914bf01; failing on release 1.3's RTL)
   * - 67
     - A marker 11,658 cycles late (period 42,138). The read pointer
       check in tx_read_pointer.sv compared the published pointer with the
       pointer of the latest round start, which a round shorter than the
       pipe had already replaced, and stopped the simulation. The
       publication kept moves by round parity, so after a short round a
       move could be published a round early.
     - Moderate
     - Moves are kept by round count modulo 3, and each round's tag travels
       down the pipe with it. The check keeps the pointer of each round by
       its tag, and a second check holds the tags to the position pipe.
     - Run back_to_back_commit (period 42,138); the checks of the read
       pointer in every run
     - Passed (clean sign-off run of commit 914bf01; the check stops release 1.3's RTL)
   * - 68
     - Every tributary is frozen at a Cm of 945 and the receive side held in
       reset with clk_rx stopped, so every data word underflows. UNDERFLOWS
       read back to back across its wrap gives 0x10000 after 0xFFFF, since
       the read sums the stored and pending counts at 26 bits. Section 8.1
       of the gmp_port Interface gives 16-bit counters that wrap.
     - Minor
     - The sum is formed in 16 bits.
     - Run reset_startup (UNDERFLOWS[0] read across its wrap)
     - Passed (clean sign-off run of commit 914bf01; failing on release 1.3's RTL)
   * - 69
     - The constraints timed clk_tx and clk_rx at exactly 50%, while the
       gmp_port Integration Notes allow a duty cycle of 45% to 55%, so the
       half-period paths into the macros' falling-edge registers had no
       check of it. Pessimism was removed between a rising launch and a
       falling capture, and the clock-root mux's Liberty delay is about 8 ps
       slow when both of its clock inputs switch together.
     - Serious
     - Paths between edges of opposite sense get 35.5 ps more setup
       uncertainty, a rising launch into a falling capture 9 ps more, and
       pessimism is removed for equal edges only, in both modes (gmp_port
       Specification, section 17).
     - Sign-off slack at every corner and mode
     - Passed (clean sign-off run of commit 914bf01)
   * - 70
     - The three resets released and asserted within picoseconds of each
       other count as a power-on by the interface, but the OR of the raw
       resets into the power-on synchronizer may then clear part of the
       committed map, and clk_cfg runs during the first clk_tx cycles of
       any overlap.
     - Moderate
     - The power-on reset is all three resets asserted together for at
       least 11.35 ns, and rst_rx_n is not released before the other two
       (gmp_port Interface, section 10). Documents only.
     - None: the bench releases the three resets together, and no run
       tries a shorter overlap or another release order
     - Open (documented limit, no test)
   * - 71
     - With row 58's fix written as "let nothing go at a start that meets
       an unmarked commit", a tributary that only the first commit touches
       is released a multiframe late.
     - Serious
     - As row 58: the let-go waits only until the walk ends, and lets go
       what it leaves unmarked.
     - Run back_to_back_commit: a tributary touched only by the first
       commit, released at the same start as without the second
     - Passed (clean sign-off run of commit 914bf01)
   * - 72
     - A held CnD kept in free bits of the impairment program row is lost
       when an IMP_HIGH write stores the whole row, as during a freeze.
     - Moderate
     - The held CnD stays in the state row, which only decisions write.
     - Run held_cnd_freeze: the program rewritten with new masks during a
       freeze, the held pair unchanged in the JC and TX_JC
     - Passed (clean sign-off run of commit 914bf01)
   * - 73
     - With the held pair kept through every decision of a map-change hold,
       a freeze set during the hold holds the pair of before the hold and
       lets data flow, while section 6.2 of the gmp_port Interface holds the
       pair of the last decision before the freeze, 0 and 0, which keeps the
       tributary in start-up.
     - Moderate
     - As row 56: a hold decision with the offset and freeze off writes 0
       and 0.
     - Run held_cnd_freeze: freeze set during the hold, JC and TX_JC at 0
       and 0 and the tributary in start-up afterwards
     - Passed (clean sign-off run of commit 914bf01)
   * - 74
     - A mask of removed or resized tributaries leaves RX_JC of a moved
       tributary at its old Cm, and a mask cleared at a merge but applied
       when the read data returns can show a mixed state.
     - Minor
     - As row 57: the flag of every touched tributary is taken in the cycle
       of the row read.
     - Run rx_jc_map_change: a tributary moved between slots and back, RX_JC
       read back to back across its first JC from four starting offsets
     - Passed (clean sign-off run of commit 914bf01)
   * - 75
     - Found while the mend of row 66 was built. A start that follows the
       row 3 window of a frame by fewer than 3 + s clk_tx cycles loses the
       Cm load of lane s, so that tributary keeps its previous Cm for the
       next multiframe although its JC was sent whole, and the multiframe is
       distributed by another Cm than its JC announced.
     - Moderate
     - Release 2.1: every lane's Cm is written in the cycle of the third JC
       row, and a start in that cycle takes it (gmp_port Specification,
       section 18.1).
     - Run drift+late_start_cm: starts 1 and 5 cycles after the row 3 window
       of frame 0 with a frame 0 JC in every lane, each JC's Cm against the
       distribution and TX_JC; make bench-two-slices: the start 1 cycle after
       on two slices
     - Passed (clean sign-off run of commit 914bf01; 613 errors on release
       2.0's RTL, 284 on two slices)
   * - 76
     - Found while the mend of row 66 was built. A decision whose frame a
       start cuts off has already written its CnD and fill, and advanced
       the integrator and rate counter, so TX_JC shows its CnD with the old
       Cm until the next decision.
     - Minor
     - None. Section 7 of the gmp_port Interface states it.
     - None
     - Open (stated limit)
   * - 77
     - Found while the mend of row 58 was built. A COMMIT write accepted a
       few cycles before the start at which the previous commit is let go
       reached the transmit side after that start, so a tributary touched
       by both was let go and held again about 80 cycles later.
     - Moderate
     - The let-go waits 12 clk_tx cycles after each start before it looks at
       the marking.
     - Run back_to_back_commit: second COMMIT 10 cycles before the start
     - Passed (clean sign-off run of commit 914bf01)
   * - 78
     - Found by gate-level simulation in the clean sign-off run of release
       2.0 as it first stood. From random start 3, in run
       maps+map_change+late_commit, tributary 2, which two back-to-back
       commits move from slot 1 to 18 and 22, sends Cm 898 with CnD 0 in
       start-up while its received Cm is 0, on both netlists and on the RTL
       from the same random initial values. The second commit's walk ends
       before the last-frame scan, so its switch comes at the start that the
       first let-go follows and clears the touched set, and the let-go, 12
       clk_tx cycles later since row 77, lets the tributary go. It is then not
       held at the second release, is not restarted, and keeps its received
       values of the intermediate map.
     - Serious
     - The set that waits for the let-go drops the touched tributaries of a
       commit whose walk has ended, so the tributary stays held until the
       second release and restarts there.
     - Run back_to_back_commit: first release about 4,000 cycles into a
       transmit multiframe, second commit moving tributary 5 again and
       switching at the let-go's start (2 errors on the RTL before the
       mend); gate-level maps+map_change+late_commit from random start 3
     - Passed (clean sign-off run of commit 914bf01)
   * - 79
     - Found by gate-level simulation in the clean sign-off run of release
       2.0 as it first stood. From random start 2 no frozen tributary of run
       held_cnd_freeze holds a nonzero CnD, so the run's own check that its
       case shows something fails, on both netlists. With equal clocks the
       fill rests where start-up leaves it, and the control value then often
       gives CnD 0 on one slot.
     - Minor
     - A receive gap of 160 cycles moves every fill before the freeze, and
       each tributary is frozen just after a JC with a nonzero CnD.
     - Run held_cnd_freeze: all four frozen tributaries hold a nonzero CnD
       from the plain start, all ones and random starts 1 to 3
     - Passed (clean sign-off run of commit 914bf01)

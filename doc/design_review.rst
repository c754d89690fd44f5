==========================
Avezzano-TMO Design Review
==========================

1 Findings
==========

The plan was checked by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Every finding below
was shown with a failing case, and its fix is part of the Avezzano-TMO Block
Specification. Entries named ``+test=...`` are runs of the top-level
testbench, and runs of the flow are those of the table of runs. The findings
are listed below, serious ones first.

+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| ID   | Failing case                   | Severity | Fix                            | Covered by                           |
+======+================================+==========+================================+======================================+
| R1   | The four-row plan put 2,116 to | Serious  | Six rows of a west and an east | ``scripts/check_floorplan.tcl``      |
|      | 2,117 um of macros and streets |          | slot (at most 833 + 596 um)    | (macro legality, halos,              |
|      | into each row of a 2,164 um    |          | around a macro-free hub, 733   | utilization), run r30. Global route  |
|      | core, with no room for halos,  |          | um wide at 0.60 mm2 of cells   | without overflow from run r09 on,    |
|      | and at 0.50 mm2 of cells the   |          | and 693 um inside 20 um halos, | and routing DRC clean from r10 on,   |
|      | core is 2,093 um wide,         |          | still 511 um inside the halos  | last in r30.                         |
|      | narrower than a row.           |          | at 0.35 mm2.                   |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R2   | The 16 overlay bits were       | Serious  | Both copies of every metadata  | ``scripts/check_reserved.py`` on the |
|      | written but never read and the |          | entry are readable, and STATUS | A0 netlist (32 overlay flip-flops    |
|      | reserved status bit was        |          | bit 15 shares read-data bit 15 | and the status read path), run r30.  |
|      | constant 0, so flat synthesis  |          | with other registers.          | ``+test=tables`` reads both copies.  |
|      | removed the flip-flops and the |          |                                | B0 change 1 uses 29 spare gates (run |
|      | read path, and change 1 would  |          |                                | r30).                                |
|      | need about 80 cells against    |          |                                |                                      |
|      | the limit of 30.               |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R3   | A 16:1 mux built from          | Serious  | The window ID is registered    | ``scripts/check_spares.tcl``         |
|      | scattered spare mux2 cells     |          | one stage ahead, a dedicated   | (increment enable slack), run r30:   |
|      | adds about 2.6 ns at the slow  |          | spare group sits beside the    | 2.619 ns in A0 and 2.175 ns in B0    |
|      | corner to a path with 2 ns     |          | increment logic, the overlay   | variant b0, slow corner with the     |
|      | reserved, about -0.6 ns of     |          | bit is registered in a spare   | sign-off's extraction, worst of the  |
|      | slack.                         |          | flip-flop, and the increment   | 128 bin counters.                    |
|      |                                |          | enable keeps at least 1 ns of  |                                      |
|      |                                |          | slack.                         |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R4   | After reset, frame 0 read      | Serious  | curves_valid is cleared by the | ``+test=workload`` (first frames     |
|      | unwritten curve words, the     |          | core reset, unity gain applies | after reset against the reference    |
|      | first build smoothed against   |          | while it is clear, and the     | model), ``+test=reset_core``.        |
|      | them, and every output was     |          | first build writes without     |                                      |
|      | unknown in simulation from the |          | smoothing.                     |                                      |
|      | first frame.                   |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R5   | With a stage gate closed on an | Serious  | Valid and framing flags on the | ``+test=backpressure``,              |
|      | empty stage, the first pixel   |          | unit clock, data registers     | ``+test=stall_positions``.           |
|      | never left stage 1. With it    |          | gated on advance and an        |                                      |
|      | closed on an empty input, a    |          | incoming valid pixel.          |                                      |
|      | stage kept its pixel during    |          |                                |                                      |
|      | blanking and the output        |          |                                |                                      |
|      | repeated pixel 1919.           |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R6   | A neighbour reset after 20 of  | Serious  | 15-bit knots, a header word    | ``+test=exchange`` (neighbour reset  |
|      | 64 words left the receiver 20  |          | with a start flag in bit 31    | in mid-set). ``make check-wall``     |
|      | words out of phase for every   |          | and a set number, restart on   | (core reset of one tile of four in   |
|      | later set.                     |          | every header, partial sets     | mid-frame).                          |
|      |                                |          | discarded.                     |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R7   | A neighbour held in reset      | Serious  | The hold-off waits only for    | ``+test=exchange`` (absent east      |
|      | never took the send, so the    |          | the own curves' write-back.    | neighbour, disabled west link).      |
|      | input stayed stopped and the   |          | Sends are independent, and a   | ``make check-wall`` (line alignment  |
|      | tile's lines left the wall's   |          | disabled link sends nothing    | of four tiles through one tile's     |
|      | alignment.                     |          | and discards what arrives.     | reset).                              |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R8   | The ring has no ready, so a    | Serious  | The ring node takes every      | ``+test=reset_core``,                |
|      | packet for a tile whose core   |          | packet for its tile and        | ``+test=reset_ring``,                |
|      | was in reset was dropped or    |          | answers with error 1 while the | ``+test=reset_both``.                |
|      | passed on, and the master      |          | core is in reset or when a     |                                      |
|      | waited forever.                |          | core reset lands on a pending  |                                      |
|      |                                |          | access.                        |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R9   | The last segment was added     | Serious  | The last segment is added at   | ``+test=backpressure`` (long stall   |
|      | only during the next frame,    |          | once, the build starts after   | at a frame's last pixel),            |
|      | and with the output stalled    |          | the statistics are complete    | ``+test=stall_positions``.           |
|      | the curve generator could read |          | and the last pixel has left    |                                      |
|      | or rewrite a curve bank while  |          | curve capture, pixel reads are |                                      |
|      | a pixel waited at its capture  |          | qualified by advance, and      |                                      |
|      | stage.                         |          | nothing else reaches a bank    |                                      |
|      |                                |          | while a pixel waits.           |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R10  | The set-complete pulse arrived | Serious  | The spare group beside the     | ``scripts/check_spares.tcl`` (group  |
|      | mid-frame while the register   |          | status read path is clocked    | clocks), run r30: the overlay group  |
|      | bank's gate was closed, so the |          | from a leaf that is never      | on a leaf of the statistics unit     |
|      | late-set flag was never set,   |          | gated.                         | gate, the late-set group on a leaf   |
|      | and B0 may not change a clock  |          |                                | that reaches the ``clk_core`` port   |
|      | buffer.                        |          |                                | through buffers alone.               |
|      |                                |          |                                | ``+test=late_set`` of the B0         |
|      |                                |          |                                | testbench, in the sign-off of both   |
|      |                                |          |                                | variants (run r30).                  |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R11  | At y = 50 a clamped row pair   | Minor    | Zone indices are clamped       | ``+test=edges``.                     |
|      | read banks 0 and 1 twice and   |          | together with the weights.     |                                      |
|      | banks 2 and 3 not at all.      |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R12  | Below about 80 pixels of width | Minor    | Geometry registers are bounded | ``+test=edges`` (smallest legal      |
|      | at 16 bins a segment was       |          | and clamped on write.          | frame).                              |
|      | shorter than its add, and a    |          |                                |                                      |
|      | larger frame overflowed the    |          |                                |                                      |
|      | 16-bit bins.                   |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R13  | The registered vin_tready      | Minor    | Input acceptance stops at the  | ``+test=blanking`` (latency of every |
|      | accepted the first pixel of    |          | frame's last pixel by count.   | pixel).                              |
|      | the next frame before the      |          |                                |                                      |
|      | hold-off, so that pixel waited |          |                                |                                      |
|      | a whole curve build in the     |          |                                |                                      |
|      | pipeline.                      |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R14  | A 2.93 mm2 die with 17.5 um    | Minor    | The core is sized at 53% and   | ``scripts/check_floorplan.tcl``, run |
|      | margins gave 55.5%             |          | the margins are added outside  | r30.                                 |
|      | utilization.                   |          | it.                            |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+

2 Findings of the Second Reading
================================

A second reading of the fixed plan found four further cases, listed below.

+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| ID   | Failing case                   | Severity | Fix                            | Covered by                           |
+======+================================+==========+================================+======================================+
| R15  | With two neighbour copies, a   | Serious  | Three neighbour copies per     | ``+test=exchange_span``.             |
|      | set that began before a frame  |          | side (in use, newest complete, |                                      |
|      | start and completed after it   |          | receiving), 224 of the 256     |                                      |
|      | either overwrote the copy in   |          | words of each curve bank.      |                                      |
|      | use, tearing the frame, or     |          |                                |                                      |
|      | overwrote the only complete    |          |                                |                                      |
|      | copy, which was then never     |          |                                |                                      |
|      | used.                          |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R16  | Once overlay pixels are        | Serious  | The build normalizes by the    | Curve generator unit test            |
|      | skipped, a zone's histogram    |          | actual sum, floor(2^28/S), and | ``run_curve_gen.sh``, with partial   |
|      | can hold only part of the      |          | keeps the previous curve, or   | and empty zones.                     |
|      | zone's pixels, or none. A      |          | unity before the first valid   | ``+test=stall_positions`` with case  |
|      | curve normalized by the zone   |          | build, when the sum is zero.   | ``b0_overlay`` in the sign-off of    |
|      | size then fell short of full   |          |                                | variant b0 (run r30).                |
|      | scale, and an empty zone       |          |                                |                                      |
|      | divided by zero.               |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R17  | A LUT table write issued while | Serious  | The table access is cancelled  | ``+test=table_stall``.               |
|      | the output was stalled, with a |          | after 1024 core cycles and     |                                      |
|      | pixel waiting at the LUT       |          | answered with error 2, and the |                                      |
|      | capture stage, was never       |          | master retries.                |                                      |
|      | granted. With one access       |          |                                |                                      |
|      | outstanding, it blocked the    |          |                                |                                      |
|      | whole ring.                    |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R18  | The B0 spare flip-flop for the | Serious  | In A0 that spare flip-flop is  | ``+test=stall_positions`` with case  |
|      | overlay bit, on an ungated     |          | clocked from the increment     | ``b0_overlay`` (B0 testbench), whose |
|      | leaf, reloaded during a stall  |          | stage's clock gate. Otherwise  | stalls hold an overlay pixel at      |
|      | and lost the bit of the        |          | a sixteenth mux holds the bit, | stage 3 behind a counted one. It     |
|      | waiting pixel.                 |          | 18 cells in all.               | passes in the sign-off of variant b0 |
|      |                                |          |                                | on the routed B0 database, run r30   |
|      |                                |          |                                | (bench and gate-level runs).         |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+

3 Findings of the Release 1.0 Review
====================================

A reading of release 1.0 (run r30), of its sign-off records, documents and
layout pictures, found the cases below. The surviving mutants and the wall
of four tiles are described in the Avezzano-TMO Test Plan, sections 6 and 7.

+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| ID   | Failing case                   | Severity | Fix                            | Covered by                           |
+======+================================+==========+================================+======================================+
| R19  | Mutant 2 of the sign-off's     | Minor    | None in the design. While      | Argument in the Avezzano-TMO Test    |
|      | draw, s3_sof never reset,      |          | scan_mode is low the first     | Plan, section 6.3.                   |
|      | survived every run.            |          | clock edge of the synchronized |                                      |
|      |                                |          | reset loads the flag with 0,   |                                      |
|      |                                |          | so no output differs.          |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R20  | Mutant 6, bit 10 of the held   | Minor    | None in the design. The held   | Argument in the Avezzano-TMO Test    |
|      | knot word stuck at 1, survived |          | word is never the one taken,   | Plan, section 6.4.                   |
|      | every run.                     |          | because the read always        |                                      |
|      |                                |          | arrives in the cycle that      |                                      |
|      |                                |          | loads the old knot.            |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R21  | Mutant 20, the bank compare of | Minor    | The exchange run holds an east | ``+test=exchange``. The mutant check |
|      | the east send against the      |          | set through a frame and        | of A0, b0 and b0_flag catches 28 of  |
|      | curve build stuck at 1,        |          | releases it beside the next    | 30 (run r31).                        |
|      | survived, because no run sent  |          | build, where its words must    |                                      |
|      | on the east link beside a      |          | keep their pace.               |                                      |
|      | build.                         |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R22  | Mutant 90, the load condition  | Minor    | None in the design. The curve  | ``make test-curve-gen-check`` in     |
|      | of the product register stuck  |          | generator unit test refuses    | ``make ci``. Argument in the         |
|      | at 1, survived, because the    |          | 25% of the requests and fails  | Avezzano-TMO Test Plan, section 6.2. |
|      | top level never refuses a      |          | with the mutant in.            |                                      |
|      | build request.                 |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R23  | No run joined two instances of | Serious  | A wall of four tiles against a | ``make check-wall`` and ``make       |
|      | the design, so the seams were  |          | wall model, with pixels, line  | check-wall-netlist`` in ``make       |
|      | shown only against the         |          | alignment, ring reads, link    | signoff``, ``make test-wall-check``  |
|      | testbench's own model of a     |          | sets and one tile's reset in   | in ``make ci``. Both wall runs fail  |
|      | neighbour.                     |          | mid-frame.                     | on A0 (R24).                         |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R24  | In the wall, a neighbour that  | Minor    | A new build or a disable       | Closed in revision B1 (run r33):     |
|      | abandons a set into a tile     |          | clears the skid flag           | both B1 variants pass the wall on    |
|      | held in reset keeps a data     |          | (``eco/link_abandon.patch``),  | RTL and final netlist and the B1     |
|      | word of it in its skid and     |          | laid out as change 3 of B1 on  | exchange run. A0 and both B0         |
|      | sends it after the release.    |          | both B0 variants. A0 and both  | variants still carry it, and A0's    |
|      | The build's header is never    |          | B0 variants are released with  | wall runs are listed misses of       |
|      | queued, so later set numbers   |          | the fault.                     | ``make signoff``.                    |
|      | read one low in LINK_WEST and  |          |                                |                                      |
|      | LINK_EAST. No pixel differs.   |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R25  | The records of release 1.0     | Minor    | Each row names its run, the    | Release 1.0.1 (run r31). ``make      |
|      | were behind: this record cited |          | integration notes give fill    | test-model-check``,                  |
|      | passes not yet run, the        |          | and density (section 10), the  | ``test-curve-gen-check`` and         |
|      | integration notes said nothing |          | README gives both idle ratios, | ``test-placed-check`` in ``make      |
|      | of fill, density or filler     |          | and the model, unit-test and   | ci``.                                |
|      | cells, the README gave the     |          | placed checks have bad inputs. |                                      |
|      | idle ratio at the slow corner  |          |                                |                                      |
|      | alone, and three own checks    |          |                                |                                      |
|      | had no bad input.              |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+


4 Findings of Revision B1
=========================

The layout of revision B1 and the wider wall runs made for it found the
cases below. R24 is carried into B1 as change 3.

+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| ID   | Failing case                   | Severity | Fix                            | Covered by                           |
+======+================================+==========+================================+======================================+
| R26  | The single-tile testbench did  | Minor    | The B1 testbench holds each    | ``+test=exchange`` of B1, which A0   |
|      | not show R24, because its      |          | send ready low across a build  | and both B0 variants fail. ``make    |
|      | neighbour never held its ready |          | and checks the words after the | test-link-abandon-check`` in ``make  |
|      | low across a build of the      |          | release.                       | ci``.                                |
|      | tile.                          |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R27  | A ring reset less than three   | Minor    | None in the design. The        | Closed by the window given in the    |
|      | ring cycles and one core cycle |          | Avezzano-TMO Interface,        | Avezzano-TMO Interface, section 5.2. |
|      | (about 128 ns) after a node    |          | section 5.2, gives the window  | The wall resets the ring four ring   |
|      | takes a request's last flit    |          | in which an access may be      | edges after the last flit.           |
|      | drops the access before its    |          | dropped before the core starts |                                      |
|      | core starts it, where the      |          | it.                            |                                      |
|      | interface described only an    |          |                                |                                      |
|      | access pending in the core.    |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R28  | The wall on b1's final netlist | Minor    | None yet. The wall passes.     | Open. Avezzano-TMO Test Plan,        |
|      | took 248,060 setup cycles      |          |                                | section 7.4.                         |
|      | against 237,360 on b1's RTL.   |          |                                |                                      |
|      | In run r34 A0's netlist took   |          |                                |                                      |
|      | 258,339 against 247,192 on its |          |                                |                                      |
|      | RTL, and b2 and b2_flag show   |          |                                |                                      |
|      | the same gaps, as do b3 and    |          |                                |                                      |
|      | b3_flag in run r35, so the gap |          |                                |                                      |
|      | is not B1's. The cause is not  |          |                                |                                      |
|      | known.                         |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+

5 Findings of Revision B2
=========================

A case built from the interface's reset rules and a reading of the verdict
of ``make signoff`` found the first two cases below, and a search for the
first's kind of crossing elsewhere found the third. R29 is carried into B2
as change 4, and R31 into B3 as change 5, which the link split bench then
showed failing on A0's RTL.

+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| ID   | Failing case                   | Severity | Fix                            | Covered by                           |
+======+================================+==========+================================+======================================+
| R29  | In A0 the ring side's state    | Serious  | The state machine reads the    | ``make check-core-reset-split`` on   |
|      | machine read the core-ready    |          | flag only through a two-flop   | B2's RTL and its bad input on A0's   |
|      | flag, which the core reset     |          | synchronizer on the free ring  | (``make ci``). Revision B2 signed    |
|      | clears at any point of the     |          | clock, change 4 of revision    | off in run r34.                      |
|      | ring clock period, in four     |          | B2. A0, B0 and B1 keep the     |                                      |
|      | flip-flops. A fall inside the  |          | fault as released.             |                                      |
|      | setup and hold window of a     |          |                                |                                      |
|      | ring edge could leave the      |          |                                |                                      |
|      | state machine idle with no     |          |                                |                                      |
|      | response sent: the node then   |          |                                |                                      |
|      | drops every request to the     |          |                                |                                      |
|      | tile, and the master stops     |          |                                |                                      |
|      | until a ring reset. The split  |          |                                |                                      |
|      | bench shows a read with no     |          |                                |                                      |
|      | response on A0's RTL.          |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R30  | ``make signoff`` accepted a    | Minor    | Each wall run writes its       | ``make test-signoff-verdict-check``  |
|      | failure of A0's wall as listed |          | failed items, the listed rows  | in ``make ci``, whose six cases      |
|      | whatever item of the wall      |          | name the items, and the        | include A0's wall failing on pixels  |
|      | failed, so a pixel failure of  |          | verdict accepts a failing step | too.                                 |
|      | A0 would have passed as the    |          | only where every failed item   |                                      |
|      | link fault of R24.             |          | is listed. A run that cannot   |                                      |
|      |                                |          | be judged is never accepted.   |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| R31  | A tile's core reset clears its | Minor    | On each link only ``tx_valid`` | ``make check-link-split`` on B3's    |
|      | link outputs (``tx_valid`` and |          | reads ``tx_ready``, and the    | RTL and its bad input on A0's        |
|      | ``rx_ready``) at once, and the |          | word register and the send     | (``make ci``), both ports. Revision  |
|      | neighbour, on the same clock   |          | skid load only while the port  | B3 signed off in run r35.            |
|      | but its own reset, samples     |          | is empty, change 5 of revision |                                      |
|      | them as data. In A0 to B2      |          | B3. The receive port is left   |                                      |
|      | ``tx_ready`` reaches 34        |          | as it is, because a split of   |                                      |
|      | flip-flops of the send port,   |          | its two flip-flops that read   |                                      |
|      | so a fall inside the setup and |          | ``rx_valid`` lasts one cycle   |                                      |
|      | hold window of a ``clk_core``  |          | and loses or repeats no word.  |                                      |
|      | edge can send a word twice,    |          | A0 to B2 keep the fault as     |                                      |
|      | drop one, or send one that     |          | released.                      |                                      |
|      | mixes two, and a mixed header  |          |                                |                                      |
|      | can open a set whose number    |          |                                |                                      |
|      | was never sent. The split      |          |                                |                                      |
|      | bench shows 320 of 816 send    |          |                                |                                      |
|      | trials failing on A0's RTL.    |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+

6 Findings of the GDS Antenna Check
===================================

The kit's antenna deck, run on the GDS with a diode or driver counted only
from the metal that joins it, found the case below in the layouts of A0 to
B3. The sign-off's antenna check, ``check_antennas`` on the routed
database, does not see the metal and gates inside the macros, and the
kit's deck as installed counts a driver that only a higher metal joins.

+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| ID   | Failing case                   | Severity | Fix                            | Covered by                           |
+======+================================+==========+================================+======================================+
| R32  | An SRAM input gate is joined   | Serious  | The ECO stage of A0 places a   | ``make check-antenna-gds`` on every  |
|      | to its Metal2 pin, its own     |          | diode beside every SRAM signal | variant's GDS in ``make signoff``,   |
|      | Metal2 inside the macro (a     |          | input and beside every gate    | and its bad input in ``make ci``.    |
|      | ratio of 70) and the routed    |          | that an SRAM output drives     | Run r36.                             |
|      | wire, while the wire's driver  |          | (specification, section 10.6), |                                      |
|      | may join only on a higher      |          | and every revision is laid out |                                      |
|      | layer. Before the ECO stage,   |          | again on that A0. A metal-only |                                      |
|      | the routed A0 of run r36 holds |          | ECO routes an antenna that     |                                      |
|      | six such inputs of four SRAMs  |          | jumpers leave on Metal4 and    |                                      |
|      | at 200.0 to 210.5 against 200. |          | Metal5.                        |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+

7 Findings of Revision B4
=========================

A case built from the interface's rule for a disabled link, a disable and
enable of CONTROL with no received word between them, found the case
below. R33 is carried into B4 as change 6.

+------+--------------------------------+----------+--------------------------------+--------------------------------------+
| ID   | Failing case                   | Severity | Fix                            | Covered by                           |
+======+================================+==========+================================+======================================+
| R33  | In A0 to B3 the receiver       | Serious  | ``recv_open`` is cleared in    | ``+test=link_disable`` of B4, which  |
|      | closes its open set only in a  |          | every cycle in which the link  | the RTL of A0 and of B3 fails.       |
|      | cycle with a received word, so |          | is disabled, change 6 of       | ``make test-link-disable-check`` in  |
|      | a disable and enable that no   |          | revision B4, from one spare    | ``make ci``. Revision B4 signed off  |
|      | word crosses leave a partial   |          | mux on each link. A0 to B3     | in run r37.                          |
|      | set open. The data words after |          | keep the fault as released.    |                                      |
|      | the enable complete it, it is  |          |                                |                                      |
|      | counted in LINK_WEST or        |          |                                |                                      |
|      | LINK_EAST, and the next frame  |          |                                |                                      |
|      | maps its seam pixels with the  |          |                                |                                      |
|      | discarded words. The reference |          |                                |                                      |
|      | model had the same gap, so no  |          |                                |                                      |
|      | case of A0's showed it.        |          |                                |                                      |
+------+--------------------------------+----------+--------------------------------+--------------------------------------+

8 Open Items
============

R28 is open, and R27 is closed by the window given in the Avezzano-TMO
Interface, section 5.2. R32 is closed in the layouts of every revision
from run r36 on. R33 is closed in revision B4, while A0 to B3 keep it as
released. R31 is closed in revision B3, while A0 to B2 keep it
as released. R29 is closed in revision B2, while A0, B0 and B1 keep it as
released. R24 is closed in revision B1, while A0
and both variants of B0 keep the fault as released. Every other finding is covered
by the runs named in its row.

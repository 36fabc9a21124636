==========================
Markeb-TXF design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was reproduced from its failing
case before the plan was changed. Rows R1 to R10 come from the first review,
and rows S1 to S6 from a second review of the changed plan. S2 and S6 were
closed by a driver rule and an integration rule, without RTL change. Rows M1
to M4 come from model checking the resync and replay protocol and the context
pipeline, and each changed a host or driver rule. The models are described in
the specification, section Model checking. Row D1
comes from the peak workload run of the top-level bench.
Rows P1 to P6 come from a review of the changed power grid, with bumps in a
checkerboard and every M9 shape drawn as 2 um fingers.

===  ============================================  ========  ============================================  ==============================
ID   Failing case                                  Severity  Fix, or reason for none                       Covered by
===  ============================================  ========  ============================================  ==============================
R1   Segments A1, B, A2 with B short and A1, A2    high      Only the in-order scheduler reads and writes  test=same_conn, Murphi context
     of one connection. A2's context was read                control state. The data stage reads data      pipeline model. test=same_conn
     before A1's write-back, so it saw A's old               state in a segment's first cycle with no      does not yet show the stall to
     sequence number or GHASH state.                         write-back open or with one open of another   be needed, since it still
                                                             connection, forwards from the last segment    passes at the current seed
                                                             of the same connection, and waits with two    with the stall removed. That
                                                             or more open. A write-back wins the data      is a listed weakness until the
                                                             port.                                         bench has a directed case.

R2   A descriptor for a connection with a segment  high      Posted records live in a flop pool that no    test=same_conn,
     in flight was stored in a live SRAM word,               segment write-back touches.                   test=short_records, Murphi
     and the segment's write-back of that word                                                             context pipeline model
     erased it.

R3   Records of 1,000 bytes in 1,448-byte          high      A pool of 32 posted records with credits      test=short_records,
     segments: a segment can span three records,             counted in RELEASED. A segment at a record    test=pool_full
     one posted record was not enough, and the               start with nothing posted waits up to a
     driver could not learn when a record                    time-out.
     retired.

R4   16 KB records in 1,448-byte segments:         high      Each counter block is encrypted once and the  test=workload,
     encrypting split blocks twice gives 4.72                split block is kept in u_live_ekctr. E(K,     test=workload128
     cycles a block against the goal of 4.7.                 J0) costs one slot a record. Expected 4.67.

R5   With toggle crossings, a core reset alone     high      A four-phase level handshake whose reset      test=resets, test=registers
     after an odd number of accesses left the                value is idle on both sides. The core holds
     toggles out of step, so an access was                   the acknowledge low through its reset and
     repeated or falsely acknowledged.                       the live clear.

R6   A segment queued before a restart missed the  high      In the restart state a normal segment that    test=resync, Murphi resync and
     restart point, parked the connection again,             misses is dropped without parking. The state  replay model
     and the replay was then dropped, so the                 ends at the first replay segment, or at a
     connection never recovered.                             normal one at the restart point.

R7   The reset fell just after an edge with        medium    Every ready and valid output is gated by the  test=resets
     s_axis_tvalid and tready high, and the                  asynchronously asserted port_reset of its
     synchronously reset ready flop accepted one             domain.
     more beat.

R8   Checkerboard bump rails with straps under     high      Rails by bump row, an M8 pair under each      sign-off grid and ir, the
     every row and column joined VDD to VSS and              row, M9 straps in alternating nets, each      project's IR map at 1.25 times
     fed each rail from too few points.                      bump a 16 um M9 pad.                          peak

R9   Sign-off's IR power takes about 3 mW per      medium    Both analyses are kept and must pass: 2.4%    both IR results in the
     SRAM from Liberty and the logic from                    at workload power in sign-off, 3% at 1.25     README's results table
     simulation, so 2.4% there is not the 3% bar             times peak in the project's own analysis.
     at 1.25 times peak.

R10  The instance estimate left too little for     medium    ROUND_UNITS kept at three, which the          run record R1, first synthesis
     hold repair: the 1,208 fakeram inputs need              throughput goal needs. The first synthesis    and unit count, and the placed
     about 6,000 hold buffers and scan about                 gave 82,344 cells, later runs about 83,700,   counts in the runs table
     2,500.                                                  so the planned size was corrected to the
                                                             measured count, about 84,000 cells after
                                                             synthesis and about 84,000 placed with about
                                                             800 hold buffers.

S1   A restart while older normal descriptors of   high      Fixed. At the restart's transfer every older  test=resync
     the connection were in the pool. The next               entry of the connection is discarded and
     record start after the restart took a stale             counted as released, and the driver reposts.
     entry with the wrong length.

S2   Thirty-two records posted for connections     medium    Fixed by a driver rule. A credit returns      test=pool_full, phase with
     that stall filled the pool, so no other                 when its record becomes active, and a         eight stalled and three
     connection could post and their segments                restart needs no pool entry. The driver       flowing connections. The run
     timed out.                                              posts a record's descriptor only with the     fails with +post_ahead=1 and
                                                             segment that reaches the record's start       +post_ahead=4, a driver that
                                                             (interface specification, section Descriptor  breaks the rule, as
                                                             port), so a stalled connection holds no pool  integration_rules.sh in
                                                             entry beyond its active record. A parked      tests/cases shows.
                                                             connection holds the entries of segments
                                                             dropped after its park until its restart.

S3   The asynchronously asserted reset fed         high      Fixed. Two timed flops after the reset        test=resets, the four-state
     synchronous-reset flops directly, so flops              synchronizer give rst, so every flop sees it  reset simulation
     saw it on different edges and a two-word                on the same edge.
     write could be cut.

S4   A time-out at a record boundary inside a      high      Fixed. The segment ends with the abort beat,  test=pool_full
     segment whose first beats had already left              tlast = 1 and tkeep = 0.
     gave the MAC scheduler a segment with no
     end.

S5   A segment waiting for its descriptor held     high      Fixed. Normal descriptors go straight into    test=pool_full,
     the descriptor path, so the descriptor it               the flop pool and never pass through the      test=short_records
     waited for could not arrive before the                  waiting segment's control state.
     time-out.

S6   A core reset in mid-segment left a partial    medium    Fixed by an integration rule (interface       test=resets, core reset in a
     segment on s_axis and a segment without                 specification, section Resets at the ports).  2,048-byte segment on m_axis,
     tlast on m_axis.                                        On s_axis, beats are discarded up to and      with the bench's m_axis sink
                                                             including the first tlast after the reset.    reset by rst_core_n. The run
                                                             On m_axis the cut segment has no tlast and    fails with +sink_own_reset, as
                                                             no abort beat, and the MAC scheduler's        the same script shows.
                                                             receive side is reset with rst_core_n, the
                                                             reset that both ends of the interface share,
                                                             so it discards the cut segment.

M1   The host sent a replay before desc_ready had  high      Fixed by a host rule. The replay is sent      test=resync, Murphi resync and
     taken the restart. The replay reached the               only after desc_ready has taken the restart,  replay model
     parked connection and was dropped without a             and the scheduler applies a taken restart
     resync, and every later segment was dropped             ahead of the next segment.
     in the restart state, so the connection
     never recovered.

M2   A new connection's first segment was sent     high      Fixed by a host rule. A connection's first    test=resets, Murphi resync and
     before its opening restart had been taken.              segment is sent only after desc_ready has     replay model
     It matched the cleared state with expected              taken its opening restart.
     number 0 and took the descriptor of the
     connection's second record.

M3   A retransmission was cut anew, bytes 2 to 4   high      Fixed by a host rule. A retransmission        test=resync, Murphi resync and
     with the restart point at byte 3 and an                 covers exactly the bytes that it covered the  replay model
     empty prefix. It missed in the restart state            first time, so the segment after the replay
     and was dropped without a resync, and no                starts at the restart point or where the
     later segment started at the restart point,             replay ends.
     so the connection stayed in restart.

M4   Segments A, B, B with a driver that posted    medium    Fixed by a driver rule. Descriptors are       test=pool_full, Murphi context
     both B records first. The B posts filled the            posted in the order in which the records'     pipeline model
     pool, A's record could not be posted, and               data is handed to the segmentation engine,
     A's segment waited until its time-out.                  and within a connection in stream order.

D1   The peak workload on the whole design. The    high      Fixed. The aligner takes the next job into a  test=workload
     ring starved at each segment boundary, so               holding register while the current piece
     test=workload measured 4.994 cycles a block             runs, reads the data state at the segment's
     against the goal of 4.7.                                first cycle unless a write-back of the same
                                                             connection is open, and GHASH queues a
                                                             second operation. test=workload now measures
                                                             4.668.

D2   The first detailed route of the clock tree.   medium    Fixed. The clock rule keeps the default       routing trial G5 (runs/ record
     The double-width clock rule gave 4,824 Rect             width and doubles the spacing. The detailed   r05)
     Only markers on M5 after two passes, rising,            route then converged to 0 markers.
     because M5 and M6 allow no width between
     0.024 and 0.12 um (M6 0.032 and 0.16 um).

P1   The bump map against the chip. The            high      Fixed. The integration notes give the net of  the bump map in the
     architecture's power grid section, R8 and               every site (VDD where i + j is even) and say  integration notes; the LEF
     the integration notes still give VDD on even            what MX, R180 and MY do to the pads. The      abstract of run F3, checked
     bump rows. A chip that assigns its bumps by             architecture's power grid section still       against its GDS
     rows puts VDD on the block's VSS pads at x =            gives rows and lies outside this repository.
     75 and 175 um and VSS on its VDD pads there,
     eight pads in all.

P2   R8's case on the checkerboard. Could a pad,   none      No fault. M8 alternates by strap whatever     sign-off grid and ir, the
     a bar or a strap on M8 or M9 join VDD to                the bump row, each pad has vias only to the   project's IR map at 1.25 times
     VSS?                                                    two M8 straps of its own net under it, and    peak (V4: 12.5 mV VDD, 12.7 mV
                                                             its bars reach only the bundle of its net     VSS)
                                                             beside it. In grid trial V4 no VDD shape
                                                             overlaps or touches a VSS shape on M7, V7,
                                                             M8, V8 or M9, no V8 cut meets metal of the
                                                             other net, and the IR solver finds every
                                                             shape of each net connected.

P3   The deck's M8, V8 and M9 rules on the finger  none      No fault. The deck on the M7 to M9 supply     sign-off drc of run F3:
     grid: gaps of 1.048 um in a bundle, 1.5 um              shapes of grid trial V4 gives no marker of    passes, no M9.W.5 marker
     in a pad, 1.2 um from pad to bundle and 3.2             any M8, V8 or M9 rule. Its only markers are
     um between bundles, 2 um bars, and V8 arrays            V7.M8.AUX.2, a class that the sign-off DRC
     of 17 by 16 cuts.                                       of the first full pass already had. M9.W.5
                                                             as coded flags only shapes wider than 4 um,
                                                             although its text and the LEF say 2 um. The
                                                             2 um fingers meet both.

P4   u_live_ghash_lo (MY) has its 139 M4 pins at   medium    Fixed. The grid halo is 1 um on the east and  detailed route and sign-off
     x = 153.60 um. With the grid halo at 0.5 um,            west sides and 0.5 um on the north and south  DRC of run F3, both clean; IR
     the core's VSS M5 strap (154.30 to 154.42               sides (grid trial V5).                        map of V5 and F3
     um) and VDD strap (154.49 to 154.61 um) run
     along the whole pin edge. The VDD strap has
     an M2 to M5 via stack, with M3 and M4
     landings, on every VDD rail of the first
     site, 0.9 um from the pins. The 1 um halo
     cut both straps there.

P5   The plan and the grid script say that no      low       Fixed. The plan now justifies the             the run record of grid trials
     point of the core is more than about 50 um              checkerboard by the measured trials V2 and    V1 to V5
     from a bump of either rail, against 75 um               V3, and gives the halo as the cause of the
     with rows. The core corner near (257, 199)              fall on VDD.
     um is about 80 um from its nearest VDD bump
     (225, 125), and the corner near (257, 0)
     about 81 um from VSS (225, 75), as with
     rows. Inside the core the figures are 50 and
     56 um.

P6   The IR map gives M8 and M9 0.01 kohm/um and   low       Answered. Sign-off's IR analysis takes 0.01   the comment in the IR map
     says that sign-off takes that value, but the            for M8 and M9, and the map keeps that value,  script
     flow takes 8.4e-3 and 8.9e-3 from the                   which the script now says, with the
     extraction rules. The IR solver multiplies              extraction rules' values beside it.
     by the LEF width of 0.04 um, so the map uses
     0.40 ohm per square where the extraction
     rules give 0.34 and 0.36.

===  ============================================  ========  ============================================  ==============================

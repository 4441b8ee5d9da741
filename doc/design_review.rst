Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings R1 to R16 came
from the first round and R17 to R20 from a second reading of the plan. Each
finding below was fixed in the plan or the specification, and each names the
bench run, unit bench or flow check that covers it, as listed in *VDI block
specification*, section Verification plan. Bench runs are named by their
plusarg (``test=NAME``). Every bench run passes on the RTL and on the
synthesized and final netlists of both final layouts, the base layout and
the ECO revision, which *Runs* names R22 and R23 (run names, not findings).
The layout checks below were run on both final layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 30 18

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1 tracker sign
     - serious
     - Disc at (514, 482) qp, center (514, 514), G 64, M 8: adding the y step
       moves cy away from the beam until the detector clamp
     - ``cy' = cy - step_y``, since rows grow downward; the sign is in the
       specification
     - ``test=tracker``
   * - R2 empty annulus
     - serious
     - Dark frames give T = 0; a divide by zero returns all ones and each
       frame steps +M into a corner
     - Center held when T is below TRACK_MIN (reset 1); held flag in the
       record
     - ``test=tracker``
   * - R3 same-edge read and write
     - serious
     - Three words of one lane in one bin: the third read meets the first
       write on the same edge, which the SRAM does not define
     - A slot matching either previous slot does not read; ``bank_sram``
       asserts no same-edge read of the written address
     - ``test=hits``, assertion live in every run
   * - R4 framing
     - serious
     - A short or repeated-marker frame runs the pass into the next frame or
       leaves counts in the banks; a 400-cycle gap puts a frame into a
       running pass
     - Framing rules in ``pixel_input``; abandoned frames get a clear-only
       pass; early frames ignored whole; all counted
     - ``test=framing``
   * - R5 host center write
     - serious
     - A CENTER write in the gap is overwritten by the tracker's update
     - Host flag; tracker steps from the frame's own center; a same-cycle
       write wins
     - ``test=center``
   * - R6 reset in mid-packet
     - serious
     - A reset after one data word shifts every later command by one word
     - Assembler on ``clk_cmd`` pushes whole packets; core reset flushes
       whole packets
     - ``test=resets``, command path unit bench
   * - R7 drop under backpressure
     - serious
     - ``out_ready`` low for 9,000 cycles: the next pass corrupts the pending
       record or the banks
     - Dropped frames get a clear-only pass; record registers load only in
       normal passes
     - ``test=backpressure``
   * - R8 clock slew
     - serious
     - A tree built to 1.0 ns breaks the SRAM clock pin limit of 0.595 ns,
       which the ECO cannot repair
     - Clock repeaters at most 1 mm apart, 0.5 ns at every clock pin at the
       slow corner
     - clock slew script at both corners in both modes on R22 and R23
       (0.225 ns worst at slow)
   * - R9 insertion delay
     - minor
     - External delays taken from the clock port leave no room
     - Budgets count from the mean arrival; insertion delay at most 2.5 ns
     - insertion delay script on R22 and R23 (2.449 ns latest leaf); port
       budgets and register skew in sign-off
   * - R10 outside slot
     - minor
     - Slot 512 aliases bin 0
     - Tagged slot: no result write, no mask or tracker use, own record word
     - ``test=geometry``
   * - R11 window end
     - minor
     - Mask sums cleared before the window-end record is read
     - Record registers copied at the end of the pass; the next window's
       first pass loads
     - ``test=backpressure``, ``test=window``
   * - R12 cut packet
     - minor
     - A core reset in mid-record leaves the receiver inside a packet
     - Header with type and length; ``out_first`` (see R19)
     - ``test=cut``
   * - R13 window rewrite
     - minor
     - Window rewritten from 4,096 to 10 at count 100 runs to 4,106 frames
     - Length taken at the window's first frame
     - ``test=window``
   * - R14 SRAM hold
     - minor
     - About 486 SRAM input endpoints near zero hold slack; the ECO's +20 ps
       reopens them
     - SRAM clock pins about 0.5 ns early as documented useful skew; hold
       margin
     - hold histogram at the SRAM pins and the SRAM clock lead window on
       R22 and R23; sign-off hold of R23 with 60 ps
   * - R15 chain length
     - minor
     - Nine chains exceed 800 flops
     - Thirteen chains, twelve on ``clk_core``
     - scan report, floorplan check, scan shift simulation of R22 and R23
   * - R16 Metal5 straps
     - minor
     - Horizontal Metal5 straps over the channel never meet the horizontal
       Metal1 rails
     - Metal5 straps only over the SRAMs; rails go straight to TopMetal1
     - sign-off grid and IR checks on R22 and R23
   * - R17 stale command after command reset
     - serious
     - Empty FIFO at pointers 5 and 5; ``rst_cmd_n`` clears the write pointer
       while the core hold still crosses, so the core pops an old packet
     - Command reset assertion synchronized into both clocks; pops stop and
       the read pointer follows the write pointer; the write pointer clears
       only after the core has stopped
     - ``test=resets``, command path unit bench
   * - R18 drop overwrites the draining record
     - serious
     - A dropped frame's pass loads the outside total into the record still
       draining, so profile plus outside no longer equals the frame total
     - Every record register, outside total included, loads only in a normal
       pass after its tracker update
     - ``test=backpressure``
   * - R19 reply taken as record words
     - minor
     - A record cut after 100 words, then a reply: the receiver takes the
       reply as record words, or accepts a wrong record cut after L-2 words
     - ``out_first`` marks every header; a receiver drops an unfinished
       packet on it
     - ``test=cut``
   * - R20 center write before word 0
     - serious
     - A CENTER write one cycle before word 0 reaches no lane in time and
       sets no host flag, so the tracker overwrites it
     - One snapshot in ``register_file`` at word 0, which clears the host
       flag in that cycle (a write in that cycle sets it); pixel words
       delayed to meet the snapshot
     - ``test=center``

The outline and macro positions, the pin counts on each edge, the static IR
drop estimate, the forwarding loop, the 700-cycle budget, the count widths,
the 8 ns crossing bound and the hold-buffer area were checked in the same
review without a fault. The timing figures in R8, R9 and R14 are estimates
from Liberty tables and the platform's wire RC, not flow results.

135 MHz grade
-------------

The plan of the 135 MHz grade (*VDI block specification*, section 135 MHz
grade) was reviewed before its implementation by working concrete cases
through it. The figures come from the SRAM's Liberty tables, the grade's
constraints and flow settings, and runs R13, R21, R22 and R26. Each row
gives the fix as it was built, and the test or run that covers it on the
grade's layout R28.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 30 18

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1 lead at the strip ends
     - serious
     - Aimed at 0.5 ns, the tree of R13 gave lanes 0 and 7 only 0.20 and
       0.24 ns, because within 1,600 um of their SRAMs no tree net lies
       between the trunk (0.33 to 0.52 ns in R22) and the late branches.
       The latest register leaf is at 2.449 ns against the 2.5 ns limit, so
       the registers cannot be delayed instead. Aimed at 1.0 ns, lane 7
       keeps a late tap at about 0.2 to 0.35 ns, under the 0.4 ns floor, and
       its read capture fails. Lane 0 does the same or takes a trunk buffer
       at about 1.7 ns of lead, which leaves its write stage 6.3 ns for the
       7.27 ns path of R26.
     - A tap may lie up to 2,600 um away in the grade, with a repeater
       every 800 um, and the tree's report gives every SRAM's lead
     - lead window check (0.4 to 2.0 ns) on R28, sign-off setup at every
       read capture
   * - G2 synthesis target ignored
     - serious
     - The grade keeps ``ABC_AREA`` at 1, so ABC runs the area script, and
       Yosys writes the delay target only into its own default scripts. A
       25-bit select and add maps to the same cells at 1,000, 5,000 and
       8,333 ps. The mask sum adder (-0.37 ns), the tracker's adders
       (-0.25 ns), the command decode (-0.15 ns) and the adder tree
       (-0.13 ns) of R26 stay as they are. The 7.27 ns write path caps the
       lead at 0.70 ns, so the write stage misses by 0.30 ns at the aimed
       1.0 ns, and by about 0.55 ns with sign-off's maximum RC.
     - The grade maps with ABC's speed script, measured on both
       synthesized netlists before the layout
     - R27 (synthesis), sign-off setup on R28
   * - G3 lead window upper end
     - moderate
     - The window accepts 2.0 ns, which needs a write path of 5.97 ns. With
       a 5.0 ns target in effect, ABC's 5.0 ns plus the clock to output and
       wire that it does not see (the plan's 2.4 ns less the setup and
       uncertainty that the ``B_DIN`` budget already holds) still gives about
       6.8 ns, so the lead may reach only about 1.2 ns. The -0.81 ns setup of
       ``B_DIN`` also holds only for edges near 0.1 ns and is -0.63 ns at
       0.35 ns. A lane built at 1.5 ns passes the lead check and misses
       ``B_DIN`` setup by 0.3 to 0.5 ns.
     - The window stays at 2.0 ns, and the specification names the
       sign-off setup check at each SRAM's ``B_DIN`` beside it
     - sign-off setup at slow on R28, lead window check
   * - G4 result capture fenced away
     - moderate
     - The 0.4 ns floor assumes every pin register at its read buffer. The
       result SRAM's pin register (``stream.pin_data``) belongs to the output
       fence, which in R21 ended 205 um below the result SRAM's pins and
       left ``A_DOUT[0]`` and ``A_DOUT[31]`` another 90 um to the side. R26
       already missed this capture by 0.17 ns, so the result SRAM needs
       about 0.6 ns, and a built lead of 0.4 to 0.6 ns passes the check
       while the capture fails.
     - No fences in the grade (R27), so the pin register is placed
       freely behind its read buffer
     - sign-off setup at the result SRAM's read capture on R28
   * - G5 placement gate with ideal clocks
     - moderate
     - Placed timing is read with ideal clocks, so no SRAM has its lead
       yet. Every read capture then reads -0.26 ns with its read buffer and
       no wire, and lanes 3 and 4 with the 0.47 ns of wire of R26 read
       -0.73 ns, beyond the -0.37 ns gate, although the lead will fix them.
       The 7.27 ns write path reads +0.70 ns at placement and -0.30 ns once
       the 1.0 ns lead is built. The gate also reads the flow's RC, and
       sign-off's maximum RC took 0.32 ns from the mask path of R22.
     - The placement gate is read without the read captures, which the
       tree's lead carries, and the grade repairs routed setup with a
       0.25 ns margin for sign-off's maximum RC
     - R28 placement, tree and global-route reports, sign-off setup
   * - G6 word index broadcast
     - serious
     - ``pixels.word_index`` is one register and feeds the offset
       subtractors of all eight lanes (bits 4:0 at bit 5 of ``offset_x``,
       bits 12:5 at bit 2 of ``offset_y``), which end on the same
       ``s1_abs_x`` and ``s1_abs_y`` flops as the center. The copies take
       away only the center and ring width. In R21 the center path to
       ``g_lane[7].geometry.s1_abs_x[4]`` read -0.91 ns at placement and the
       design +0.015 ns at global route, at 120 MHz. With the fences the
       word index path to lanes 0 and 7 is only a few carry stages shorter,
       about -0.6 ns at 7.407 ns.
     - Not taken: without fences these paths stayed off the failing
       lists at placement, after the tree and at global route
     - sign-off setup on R28
   * - G7 pair adders in the result fence
     - moderate
     - The pair adders and their registers belong to the combine unit, so
       the fence holds them by the result SRAM rather than beside their
       banks. The leg from ``bin_sum`` then runs at least 1.65 mm from lanes
       0 and 7 (1.07 mm from lanes 1 and 6) and meets the 26-bit pair add in
       the same cycle. The plan counts half a bank pitch (292 um) there, and
       R26 already read -0.13 ns on the tree.
     - No fences in the grade (R27)
     - sign-off setup on R28
   * - G8 release sign-off tied to the grade
     - moderate
     - ``make signoff`` now builds the grade and returns the grade's
       sign-off and checks in its exit status. If the grade ends at -0.2 ns
       after its three attempts, which the plan accepts, the sign-off of an
       unchanged release 1.0 exits non-zero, and it always waits for the
       grade's whole flow first.
     - Not taken: ``make signoff`` is to sign off every revision. A miss
       that stands in ``signoff/pending`` leaves the run SIGNOFF OPEN, which
       exits 0, so only an unlisted failure stops it
     - ``make signoff`` (release record)
   * - G9 copy flop count
     - minor
     - Each lane copies 10 and 10 bits of center and 4 bits of ring width,
       which makes 192 flops in eight lanes rather than 168. The shared
       second stage of the center also stays, for the tracker and the
       record.
     - Corrected in the specification: 192 copies, 168 flops more, since
       the shared stage merges with one copy
     - synthesis report of R28

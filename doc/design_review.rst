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

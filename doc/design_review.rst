Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings R1 to R16 came
from the first round and R17 to R20 from a second reading of the plan. Each
finding below was fixed in the plan or the specification, and each names the
bench run or flow run that covers it. Bench runs are named by their plusarg
(``test=NAME``).

================ ======== =================================================== ============================================ ===========================
Finding          Severity Failing case                                        Fix                                          Covered by
================ ======== =================================================== ============================================ ===========================
R1 tracker sign  serious  Disc at (514, 482) qp, center (514, 514), G 64,     ``cy' = cy - step_y``, since rows grow        ``test=tracker``
                          M 8: adding the y step moves cy away from the       downward; the sign is in the specification
                          beam until the detector clamp
R2 empty         serious  Dark frames give T = 0; a divide by zero returns   Center held when T is below TRACK_MIN         ``test=tracker``
annulus                   all ones and each frame steps +M into a corner      (reset 1); held flag in the record
R3 same-edge     serious  Three words of one lane in one bin: the third      A slot matching either previous slot does     ``test=hits``, assertion
read and write            read meets the first write on the same edge,        not read; ``bank_sram`` asserts no same-edge  live in every run
                          which the SRAM does not define                      read of the written address
R4 framing       serious  A short or repeated-marker frame runs the pass     Framing rules in ``pixel_input``; abandoned   ``test=framing``
                          into the next frame or leaves counts in the banks;  frames get a clear-only pass; early frames
                          a 400-cycle gap puts a frame into a running pass    ignored whole; all counted
R5 host center   serious  A CENTER write in the gap is overwritten by the    Host flag; tracker steps from the frame's     ``test=center``
write                     tracker's update                                    own center; a same-cycle write wins
R6 reset in      serious  A reset after one data word shifts every later     Assembler on ``clk_cmd`` pushes whole         ``test=commands``,
mid-packet                command by one word                                 packets; core reset flushes whole packets     ``test=resets``
R7 drop under    serious  ``out_ready`` low for 9,000 cycles: the next pass  Dropped frames get a clear-only pass; record  ``test=backpressure``
backpressure              corrupts the pending record or the banks            registers load only in normal passes
R8 clock slew    serious  A tree built to 1.0 ns breaks the SRAM clock pin   Clock repeaters at most 1 mm apart, 0.5 ns    clock slew script on the
                          limit of 0.595 ns, which the ECO cannot repair      at every clock pin at the slow corner         first routed database
R9 insertion     minor    External delays taken from the clock port leave    Budgets count from the mean arrival;          insertion delay script
delay                     no room                                             insertion delay at most 2.5 ns
R10 outside slot minor    Slot 512 aliases bin 0                              Tagged slot: no result write, no mask or      ``test=geometry``
                                                                              tracker use, own record word
R11 window end   minor    Mask sums cleared before the window-end record     Record registers copied at the end of the     ``test=backpressure``,
                          is read                                             pass; the next window's first pass loads      ``test=window``
R12 cut packet   minor    A core reset in mid-record leaves the receiver     Header with type and length; ``out_first``    ``test=cut``
                          inside a packet                                     (see R19)
R13 window       minor    Window rewritten from 4,096 to 10 at count 100     Length taken at the window's first frame      ``test=window``
rewrite                   runs to 4,106 frames
R14 SRAM hold    minor    About 486 SRAM input endpoints near zero hold      SRAM clock pins about 0.5 ns early as         hold histogram at the SRAM
                          slack; the ECO's +20 ps reopens them                documented useful skew; hold margin           pins after the tree
R15 chain length minor    Nine chains exceed 800 flops                        Thirteen chains, twelve on ``clk_core``       scan report, floorplan
                                                                                                                           check
R16 Metal5 straps minor   Horizontal Metal5 straps over the channel never    Metal5 straps only over the SRAMs; rails go   grid check and IR report
                          meet the horizontal Metal1 rails                    straight to TopMetal1
R17 stale        serious  Empty FIFO at pointers 5 and 5; ``rst_cmd_n``      Command reset assertion synchronized into     ``test=resets``
command after             clears the write pointer while the core hold       both clocks; pops stop and the read pointer
command reset             still crosses, so the core pops an old packet       follows the write pointer; the write pointer
                                                                              clears only after the core has stopped
R18 drop         serious  A dropped frame's pass loads the outside total     Every record register, outside total          ``test=backpressure``
overwrites the            into the record still draining, so profile plus    included, loads only in a normal pass after
draining record           outside no longer equals the frame total            its tracker update
R19 reply taken  minor    A record cut after 100 words, then a reply: the    ``out_first`` marks every header; a receiver  ``test=cut``
as record words           receiver takes the reply as record words, or        drops an unfinished packet on it
                          accepts a wrong record cut after L-2 words
R20 center write serious  A CENTER write one cycle before word 0 reaches     One snapshot in ``register_file`` at word 0,  ``test=center``
before word 0             no lane in time and sets no host flag, so the       which clears the host flag in that cycle
                          tracker overwrites it                               (a write in that cycle sets it); pixel
                                                                              words delayed to meet the snapshot
================ ======== =================================================== ============================================ ===========================

The outline and macro positions, the pin counts on each edge, the static IR
drop estimate, the forwarding loop, the 700-cycle budget, the count widths,
the 8 ns crossing bound and the hold-buffer area were checked in the same
review without a fault. The timing figures in R8, R9 and R14 are estimates
from Liberty tables and the platform's wire RC, not flow results.

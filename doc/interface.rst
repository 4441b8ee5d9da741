VDI block interface
===================

The block has one parameter, ``NUM_MASKS`` (4 to 16), the number of virtual
detector masks. The record length is ``L = 516 + 2 * NUM_MASKS`` words.

Ports
-----

================== ===== ====== ========= ==========================================
Port               Dir   Width  Clock     Function
================== ===== ====== ========= ==========================================
``clk_core``       in    1                core clock, 120 MHz
``clk_cmd``        in    1                command clock, 40 MHz, asynchronous
``rst_core_n``     in    1      async     core reset, active low
``rst_cmd_n``      in    1      async     command reset, active low
``pix_valid``      in    1      clk_core  pixel word valid, no backpressure
``pix_frame``      in    1      clk_core  frame marker, on word 0
``pix_line``       in    1      clk_core  line marker, on every 32nd word
``pix_count``      in    96     clk_core  lane k in bits 12k+11:12k
``out_valid``      out   1      clk_core  output word valid
``out_ready``      in    1      clk_core  output word accepted when both high
``out_data``       out   32     clk_core  output word
``out_first``      out   1      clk_core  header word of a packet
``out_last``       out   1      clk_core  last word of a packet
``cmd_valid``      in    1      clk_cmd   command word valid
``cmd_ready``      out   1      clk_cmd   command word accepted when both high
``cmd_data``       in    16     clk_cmd   command word
``scan_en``        in    1                scan shift enable
``scan_mode``      in    1                scan mode (clock gates open, resets from pins)
``scan_in``        in    13               chain inputs, chain 12 on clk_cmd
``scan_out``       out   13               chain outputs
================== ===== ====== ========= ==========================================

Both stream interfaces use valid/ready: a word moves on a rising edge with
valid and ready high, and valid, once high, stays high with stable data until
the word moves. ``out_valid`` is low while the core is in reset, and
``cmd_ready`` is low while either domain is in reset.

Commands
--------

==== ============ =====================================================
Word Bits         Content
==== ============ =====================================================
0    15:12        opcode: 1 write, 2 read; other codes are one-word
                  packets that are discarded
0    11:8         0
0    7:0          register address
1    15:0         write data bits 31:16 (write only)
2    15:0         write data bits 15:0 (write only)
==== ============ =====================================================

A write to an address that is not writable is ignored. A read returns a
two-word reply on the output stream; an unmapped address reads as 0.

Output packets
--------------

Every packet starts with a header word, marked by ``out_first``, and ends with
``out_last``. A receiver drops an unfinished packet when it accepts a word
with ``out_first`` high, and checks the length in the header.

Header word:

====== ===================================================================
Bits   Content
====== ===================================================================
31:28  type: 1 record, 2 reply
27:16  packet length in words, header included (record L, reply 2)
15:0   record: frame number; reply: register address in bits 7:0
====== ===================================================================

Record, after the header:

========== ===============================================================
Word       Content
========== ===============================================================
1          new center (CENTER layout) with flags: 31 window end, 30
           tracker held (T below TRACK_MIN), 29 tracker update discarded
           because of a host write
2          the frame's own center, in CENTER layout
3          outside total
4 + 2m     mask m window sum, bits 31:0
5 + 2m     mask m window sum, bits 39:32 in bits 7:0
4 + 2N + b bin b (ring b / 16, segment b mod 16), for b = 0 to 511,
           N = ``NUM_MASKS``
========== ===============================================================

The new center in word 1 is the value of CENTER two cycles after the
tracker's update. Bit 29 is the host flag at the update and is independent of
bit 30. FRAME_COUNT counts every frame marker that arrives while no frame is
active, ignored frames included. STATUS bit 1 is low while words are being
ignored, and bit 2 covers clear-only passes as well as normal ones.

Reply: word 1 holds the register's value in the cycle in which the read
executed.

Registers
---------

Addresses are 8 bits, data 32 bits. Unused bits read as 0.

======== ================ ==== ================================================ ============
Address  Name             Acc  Fields                                           Reset
======== ================ ==== ================================================ ============
0x00     ID               RO   0x56444901                                       0x56444901
0x01     PARAMS           RO   4:0 NUM_MASKS, 11:8 lanes (8), 27:16 L
0x02     STATUS           RO   0 clearing, 1 frame active, 2 pass or tracker    0
                               busy, 3 record pending, 4 host flag
0x03     FRAME_COUNT      RO   15:0 frames started since reset                  0
0x04     CENTER           RW   9:0 cx, 25:16 cy (quarter pixels)                cx 512, cy 512
0x05     RING_WIDTH       RW   2:0 ring width in pixels minus 1                 3
0x06     WINDOW           RW   11:0 window length in frames minus 1             0
0x08     TRACK_RINGS      RW   4:0 inner ring, 12:8 outer ring                  0, 31
0x09     TRACK_GAIN       RW   7:0 gain G, 23:16 step limit M                   0, 8
0x0A     TRACK_MIN        RW   27:0 minimum annulus count                       1
0x10     ABANDONED        RO   15:0 abandoned frames                            0
0x11     IGNORED          RO   15:0 frames ignored because not ready            0
0x12     DROPPED          RO   15:0 frames dropped under output backpressure    0
0x13     STRAY_WORDS      RO   15:0 valid words not binned                      0
0x20+2m  MASK_RINGS m     RW   4:0 inner ring, 12:8 outer ring                  0, 31
0x21+2m  MASK_SEGMENTS m  RW   15:0 segment set                                 0xFFFF
======== ================ ==== ================================================ ============

Mask registers exist for m below ``NUM_MASKS``. Every configuration register
is reset by ``rst_core_n`` only.

When settings take effect
-------------------------

========================================= ===============================================
Setting                                   Taken
========================================= ===============================================
CENTER, RING_WIDTH                        in the cycle in which a frame's word 0 is taken
mask registers, WINDOW, TRACK_*           at the start of every pass; WINDOW is used at a
                                          window's first recorded frame
========================================= ===============================================

Requests that meet
------------------

=============================================== ====================================================
Case                                            Outcome
=============================================== ====================================================
CENTER write in the cycle of word 0             shadow copy takes the old value; host flag set;
                                                the new value is used from the next frame
CENTER write in the tracker's update cycle      the write wins; the update is discarded
CENTER write between word 0 and the update      host flag set; the update is discarded
CENTER write in the two cycles after the update the written value shows in record word 1, with
                                                bit 29 clear
write to a TRACK_* or mask register in a pass   the pass uses the values copied at its start
WINDOW write in mid-window                      used from the next window's first frame
reply and record waiting at a packet boundary   the reply goes first
read of a counter in the cycle it increments    the value before the increment
``rst_core_n`` during a record or reply         packet cut; ``out_valid`` falls at once; no
                                                packet resumes after the reset
``rst_core_n`` during a command transfer        the assembler keeps its packet; packets in the FIFO
                                                are flushed; ``cmd_ready`` low until both sides
                                                are out of reset
``rst_cmd_n`` during a command transfer         the partial packet is dropped; packets in the FIFO
                                                not yet executed are flushed; no register changes
``rst_cmd_n`` in the cycle a packet executes    the packet executes whole or not at all (order free)
frame marker while not ready                    frame ignored, IGNORED and FRAME_COUNT count it
=============================================== ====================================================

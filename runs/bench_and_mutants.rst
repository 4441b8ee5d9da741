Bench and mutants
=================

The first sign-off bench run on the RTL passed eleven of twelve runs. The
failing run, ``test=resets``, expected three writes queued behind two read
replies to stay in the command FIFO until a command reset flushed them; they
executed instead::

  register 0x05 reads 0x00000005, expected 0x00000002

The RTL was right: the output stream issues up to four words ahead of
``out_data``, so two replies fit there and only a third read fills the
reply slot that holds the decoder. The specification now states this
(Command path), and the check uses three reads.

A run from a random start state (``+verilator+rand+reset+2``) then showed
that the gated lane and update clocks did not tick during reset, so their
registers kept their start values and the first record's mask sums were
wrong. The gates now also open during reset and the clear after it; the
same runs then passed for seeds 3, 5 and 9.

Mutants (sign-off tool, default draw):

=============================== ============ ================
Bench                           All modules  Control logic
=============================== ============ ================
first passing bench             22 of 30     17 of 20
boundary frames, scan capture,  25 of 30     18 of 20
resets in every pass stage
=============================== ============ ================

The five survivors change no output that a test can see: two leave a lane
clock gate open in functional mode, one adds SRAM reads that nothing
samples, one is a low bit of the tangent product (the compare only needs
those bits to be non-zero, which they always are for u up to 1023), and one
is a reset that the 200 ns minimum with running clocks makes redundant. They
stand in the open items with that reason. Coverage passes (lines and
branches over 90%).

Gray steps in the command path bench
------------------------------------

The synchronizer model of the command path bench takes each changing bit at
most one edge late, and ``clk_core`` runs three times as fast as ``clk_cmd``.
So the read side sees at most one step of the write pointer at a time, and a
copy of ``async_fifo`` with binary pointers passed all five seeds. The sign-off
tool's crossings check leaves Gray coding to the bench.

The bench now compares each crossing pointer with its value at the previous
edge of its own clock and fails when more than one bit changed, except after
the write side's clear and during the read side's hold, when the far side is
held. On the RTL all five seeds pass, with 4,484 to 4,727 pointer steps a
seed. The copy with binary pointers (``to_gray`` and ``to_binary`` made the
identity, built outside the repository) fails every seed at its second
packet::

  [528.175 ns] write pointer stepped from 001 to 010
  UNIT FAIL command_path seed 1


# SCAN FLOPS
# Every flop becomes its scan twin here, before the power grid exists,
# because scan_replace crashes on this kit once the grid is built.
set_dft_config -max_length 800 -clock_mixing no_mix
scan_replace

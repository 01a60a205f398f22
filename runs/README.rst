Runs
====

Each run that decided something has a record beside this table. Timing is at SS with the SRAMs' typical
view derated by 10%, 5% OCV on cells and nets, 27 ps of setup uncertainty, scan flops and clock gates in,
and ideal clocks before the tree. Figures that rest on the SRAM views are estimates. Detailed routing has
not finished yet, so no DRC count exists.

=================== ======== ============ ======== ======== ========= ========= ===== ========== =========
Run                 Commit   Stage        WNS (ps) TNS (ps) Hold (ps) Overflow  DRC   Area (um2) Cells
=================== ======== ============ ======== ======== ========= ========= ===== ========== =========
trial-place-lags64  69562ad  placement    +23.6    0        -6.8      not run   \-    18,838     45,771
trial-place-lags96  cc0e90b  placement    +20.1    0        -6.8      not run   \-    19,636     51,016
trial-cts           284d2f1  global route -26.8    -432.1   -2.5      0         \-    20,147     56,529
=================== ======== ============ ======== ======== ========= ========= ===== ========== =========

Area is all instance area (cells, taps and macros). Cells count every instance, with 7,135 and 7,151 taps
and 23 macros. Hold is read before any hold repair, which belongs to the clock tree stage. The LAGS = 64
run was made from the same flow before the parameter was set, in a build folder of its own.

Records:

- trial-place.rst: the first full-size synthesis and placement, the choice of LAGS, and the placed timing.
- trial-cts.rst: the first clock tree and global route, and the pin access fault that stopped detailed
  routing.

Twenty-ninth sign-off run: release 1.6's record, SIGNOFF PASS
=============================================================

``make layout THREADS=7 CPUS=8-14`` built release 1.6's layout from an
empty build folder in a clone of commit ``7c21d84`` (01:16 to 03:03). Then
``signoff run signoff/carabid_pcr.toml -j 7 --record`` ran on that build
from a checkout of commit ``218600a``, whose RTL, flow, constraints and
settings are ``7c21d84``'s, and whose bench runs ``track_low_signal`` with
the shared loop on and adds ``track_low_signal_loop_off``. It wrote release
1.6's rows of ``runs/signoff.csv`` (commit ``3f72b6a``). Sign-off took 45
minutes. The own checks and views did not run in this run; the
thirtieth and thirty-first runs run them.

Verdict
-------

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  bench        21 of 21 items passed
         note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 2166 s
   PASS  ir           2 of 2 items passed      VDD 0.137 % (1.65 mV), VSS 0.133 % (1.60 mV)
   PASS  coverage     3 of 3 items passed      lines 98.762 %, branches 97.817 %
   PASS  mutants      2 of 2 items passed      30 of 30, control 17 of 20 (survivors 101, 105, 109)
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_mbps=26.669 bench_cycles=9024 synth_cells=61460 cell_area_um2=1.1818e+06
            wire_length_um=4.0631e+06 power_mw=95.731 setup_slack_ns=0.052496 hold_slack_ns=0.030348
            timed_endpoints=47657 exceptions=16 excepted_endpoints=2322 max_delays_ns=6
   SIGNOFF PASS carabid_pcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as well: lock, design, size, structure, equiv,
antenna, crossings, placement, corners, grid, exceptions, clocks,
constrained, sdc, macros, rtl, power and goals.

The corrected scenario at the netlists
--------------------------------------

gatesim's run ``test=drift,track_low_signal,track_low_signal_loop_off``
passes from seed1, seed2, seed3 and ones on the synthesized and the final
netlist. From the final netlist's logs::

   seed2  track_low_signal at +100, -100, -100, -100 ppm: lane 0 phases 97 to 187 in 2024 events, model 98 to 180 in 2024
   seed2  track_low_signal: LOOP_PHASE P -15, model -15
   seed2  track_low_signal: 1035 symbols decoded, 0 wrong (0 allowed)
   seed3  track_low_signal at +100, -100, 0, 0 ppm: lane 0 phases 94 to 185 in 1520 events, model 93 to 184 in 1520
   seed3  track_low_signal_loop_off: 0 events whose slot a trim step of open timing decides, 0 windows beside them or beside slot edges, 0 words differ there

With the loop on, lane 0's highest phase (187 at seed2) stands 4 bins below
the centre quarters' end (191). At RTL, from random starts with seeds 1 to
21 and from zeros and ones, only seed 12 fails: its loop-on run puts one
event of lane 0 at phase 193. That seed is not one that sign-off gives,
and the README lists it.

Figures
-------

==========================  ==========================  ==========================
Figure                      Release 1.3's record        Release 1.6 (this run)
==========================  ==========================  ==========================
synthesized cells           60,037                      61,460
cell area                   1.1714e6 um2                1.1818e6 um2
wire length                 4.011e6 um                  4.063e6 um
setup slack (slow)          +0.0439 ns                  +0.0525 ns
hold slack                  +0.0004 ns                  +0.0303 ns
power                       94.86 mW                    95.73 mW
timed endpoints             46,679                      47,657
bench cycles (workload)     9,022                       9,024
==========================  ==========================  ==========================

The layout's figures equal the twenty-eighth run's to the digits that both
print (setup +0.052496 ns, hold +0.030348 ns, 95.731 mW, wire 4.0631e6 um),
so the layout built here from an empty folder is the one that run judged
after its ECO rounds were rerun in parts.

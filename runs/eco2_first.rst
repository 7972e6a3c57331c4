ECO 2, first runs
=================

The ECO stages (``flow/eco2_patch.tcl``, ``flow/eco2_route.tcl``,
``flow/eco2_splice.py``, ``flow/eco2_finish.tcl``) ran on ECO 1's final
database of the working build, which ``scripts/same_layout.py`` found the
same as the nineteenth run's (``a705036b...``), with sign-off's parasitics
of that layout, in ``build/eco2`` (``make BUILD=build/eco2 THREADS=4
eco2-layout``). Two attempts failed before the record run.

A wire over the spare NAND's output
-----------------------------------

The first mapping decoded the ``ID`` word with a NAND and an inverter in
``spare_14``. The route session stopped with two violations left::

   [INFO DRT-0199]   Number of violations = 2.
   violation type: Short
           srcs: net:_002970_ net:eco2_id_word_n
           bbox = (1086.6200, 388.3550) - (1086.8200, 388.6450) on Layer Metal2

``_002970_`` runs on Metal2 at x = 1086.72 um from y = 384.30 to 389.76 um,
over ``spare_14_3`` and ``spare_14_10``, and the held wire left the NAND's
output no access point. The AND is now ``spare_14_12``, an
``sg13g2_a21o_1`` whose ``B1`` stays on its tie-low, which also saves a
cell. The route then ended with 0 violations.

The router's patches were not held
----------------------------------

The route session held every other net's path shapes, which it reads with
OpenDB's path iterator. Sign-off's routing check of the result found two
spacing errors::

   FAIL  routing      5 of 6 items passed, 1411 s
           fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: _001436_ and
           eco2_id_word at 1092.480 339.175 um, _002701_ and net18399 at 1042.080 348.785 um

Each held net's wire had a patch there, for example ``_001436_``'s ``NEW
Metal2 ( 1092480 338520 ) RECT ( -100 0 100 570 )``. The path iterator
leaves patches out, and the scripting interface does not return their
offsets, so the route session took none of the 127,312 patches of ECO 1's
layout as obstacles. ``flow/eco2_def.py`` now reads every patch from the
patched DEF, and the route session holds the 127,007 patches of the nets
that it does not route (the changed nets' 305 went with their wires). The
splice takes the new routes' patch offsets from the scratch DEF in the same
way. That run was stopped after ``routing``; ``lock``, ``design``, ``size``,
``structure``, ``antenna``, ``placement``, ``grid``, ``parasitics``,
``slack``, ``crossings``, the SDC checks, ``power``, ``coverage``, ``lvs``,
``gatesim``, ``ir`` and ``rtl`` had passed on it.

The route is run at 4 threads whatever ``THREADS`` is, since the router's
result follows the thread count. Two builds, at ``THREADS=4`` and
``THREADS=7``, gave the same database (``190d7e98...``).

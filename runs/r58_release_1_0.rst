Runs r58 to r61: release 1.0 from a clean checkout
==================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

``make signoff`` and then ``make handoff`` ran from a clean clone of commit
cae059a (the release commit) with an empty ``HOME`` and eight threads, with
the locked outline goals in force and the ECO included, in 114 and
12 minutes. Release 1.0 changes no design input against commit
a3133f9 (runs r54 to r57): RTL, constraints, floorplan, flow settings and ECO
scripts are the same, so the layouts are those of r32 and r44 and of the ECO
r50 and r51.

Every level passed, with the lock check, the outline goals on
``die_area_um2`` (9,312.4 of at most 9,313 um2 for the slice, 60,928.9 of at
most 60,929 um2 for the top) and the record check against the rows of
runs/signoff.csv included; both target scripts and every own check (chain
trace, scan shift, four-state reset and flat timing, each with its fault
run) passed. The run was made without ``--release`` (the sign-off command's
release bars); no run with them was made. The ECO record that
the run wrote equals ``runs/eco_record.rst`` byte for byte.

.. code-block:: text

   SIGNOFF PASS dsv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS targets: 0 of 23 missed or not measured
   SIGNOFF PASS dsv_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dsv_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS targets: 0 of 31 missed or not measured

========  =========  ===================  ==================  ==========
run       level      setup at SS          hold at FF          power
========  =========  ===================  ==================  ==========
r58       dsv_slice  +30.9 ps             +11.0 ps            32.2 mW
r59       dsv_top    +0.2 ps              +11.9 ps            155.3 mW
r60       slice ECO  +23.6 ps             +11.8 ps            32.2 mW
r61       top ECO    +11.8 ps             +13.4 ps            155.5 mW
========  =========  ===================  ==================  ==========

Hand-off
--------

``make handoff`` collected the views of both levels before and after the ECO
(build/handoff) after ``make resolved-sdc`` had written 24 resolved SDC
files (dsv_slice and dsv_top, baseline and ECO, modes func and shift, corners
SS, FF and TT) and read each back into a fresh OpenSTA session that refuses
to source any file. Each gave the worst setup and hold slack of its sign-off
session (``resolved_sdc_check.txt`` of the hand-off)::

    baseline dsv_slice func  SS  setup   +30.935 ps, sign-off   +30.935 ps same; hold   +37.601 ps, sign-off   +37.601 ps same
    baseline dsv_slice shift SS  setup +5735.433 ps, sign-off +5735.433 ps same; hold   +37.601 ps, sign-off   +37.601 ps same
    baseline dsv_top   func  SS  setup    +0.233 ps, sign-off    +0.233 ps same; hold   +37.586 ps, sign-off   +37.586 ps same
    baseline dsv_top   shift SS  setup  +327.699 ps, sign-off  +327.699 ps same; hold   +37.586 ps, sign-off   +37.586 ps same
    eco      dsv_slice func  SS  setup   +23.573 ps, sign-off   +23.573 ps same; hold   +38.558 ps, sign-off   +38.558 ps same
    eco      dsv_slice shift SS  setup +5729.775 ps, sign-off +5729.775 ps same; hold   +38.558 ps, sign-off   +38.558 ps same
    eco      dsv_top   func  SS  setup   +11.839 ps, sign-off   +11.839 ps same; hold   +37.937 ps, sign-off   +37.937 ps same
    eco      dsv_top   shift SS  setup  +316.025 ps, sign-off  +316.025 ps same; hold   +37.937 ps, sign-off   +37.937 ps same
    resolved sdc check: 24 of 24 passed

The fault run (``make resolved-sdc-fault``) failed on each bad input, as it
must::

    the unresolved functional SDC: baseline dsv_slice func  SS  DOES NOT LOAD (exit 1): Error: dsv_slice.func.sdc, 1 resolved sdc check: the SDC sources /opt/signoff/sdc.tcl, which an integrator does not have
    the resolved shift-mode file against the functional mode's figures: baseline dsv_slice shift SS  setup +5735.433 ps, sign-off   +30.935 ps DIFFERENT; hold   +37.601 ps, sign-off   +37.601 ps same
    resolved sdc fault: every bad input failed the check

Slack and power are the worst of both modes and the sign-off figures, as in
the README's target table.

Every file of the hand-off but the four SPEF files is byte for byte the one
that ``make handoff`` wrote at commit cae059a in the working build
(SHA256SUMS compared); the four SPEF files differ only in
their ``*DATE`` line, which the sign-off extraction writes.

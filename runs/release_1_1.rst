Release 1.1
===========

Release 1.1 is commit ``7ae6c62``, a timing ECO on the routed database of
release 1.0. A fresh clone was built from an empty build folder with
``make``, stage by stage, and then ``make signoff`` (the views and the
project's own checks included) and ``signoff run
signoff/forsythia_mfm.toml --release --out build/signoff_release`` ran on
that build.

The build started at commit ``8709519`` and ran ``make route`` there. The
clone was moved forward by ``git pull`` twice, to ``6e9fa68`` before the
``eco`` stage and to ``7ae6c62`` before ``make signoff``. The first pull
changed the ``eco`` stage's script and the sign-off configuration, the
second only the committed views, the record, the sign-off configuration's
``[frozen]`` exceptions and documents, so every stage ran once. The clone
was moved on disk, from a cache folder to the project's parent folder,
after detailed routing, so that sign-off found the locked limits. The
detailed route was held (stopped and continued) for 4 min 47 s while the
``eco`` stage of the development build routed beside it, because the two
would not fit in memory together. Holding a process does not change its
result, and the routed database equals release 1.0's byte for byte.

Stage times
-----------

Wall time of each stage from the build's own time stamps, at the thread
counts that the Makefile fixes. Global placement and the clock tree ran
beside smaller sessions of the ECO's development.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - ``synth``
     - 1 (yosys)
     - 1 min 52 s
   * - ``floorplan``, ``scan``, ``pdn``
     - 8
     - 18 s, 3 s, 1 min 22 s
   * - ``gpl`` (global placement)
     - 4
     - 19 min 09 s
   * - ``place``
     - 4
     - 2 min 58 s
   * - ``cts``
     - 4
     - 26 min 27 s
   * - ``grt``
     - 4
     - 8 min 51 s
   * - ``route`` (peak 40.4 GB)
     - 12
     - 59 min 43 s running, 1 h 04 min 30 s with the hold
   * - ``eco`` (route session peak 38.0 GB)
     - 12
     - 27 min 06 s
   * - ``finish``
     - 12
     - 5 min 59 s
   * - ``views`` (one after another)
     - 1 to 4
     - 10 min 59 s
   * - ``signoff run`` inside ``make signoff``
     - signoff's own
     - about 24 min 30 s
   * - own checks inside ``make signoff``
     - 1 to 4
     - about 25 min 50 s (``make signoff`` 50 min 26 s in all)
   * - ``signoff run --release``
     - signoff's own
     - 28 min 38 s, beside the own checks

Databases and views
-------------------

``1_synth.v`` and ``7_route.odb`` have the SHA-256 checksums of the
development build's, which is run "Rebuild after the release" and equals
release 1.0 (``83fc975f0d0b162c...`` and ``96a6487767600d9d...``).
``7_eco.odb`` equals that of run "Timing ECO for release 1.1", and
``8_final.odb`` equals ``7_eco.odb`` (``9f62fcb019ca9a09...``), since
``finish`` renamed no net. The committed views are the
build's (SHA-256):

::

    a69cbc7c53c95438665898b89356365308c614f5c06e0dc02d0f62847462fb80  views/forsythia_mfm.lef
    4a3aff73c942ef114084297b9632bc1e25fd108944d6380db02d419dead10c5f  views/forsythia_mfm_FF.lib
    01e603a29ba88ebaf7dd69196dcead0af7b3d65e004d0d7910db7f88ff42c539  views/forsythia_mfm_FF_min.lib
    8aeb319ad0aa21e2e75e25f4f82f6d3a7af06d689198fb54563b26d720d7f2e1  views/forsythia_mfm_SS.lib
    1f127777689db14f5a796f2ae39e6f4dd293fd16bc4ccb5200c8c172bd08d7ec  views/forsythia_mfm_SS_min.lib
    428858d86ecc43b652db7fc2a5a166684f066be196fc062c50ddf9ad2a7135c3  views/forsythia_mfm_TT.lib
    ced25a9dde508409bc011f9f5c1b79b19d35b529635dded9f0e52f681346d161  views/forsythia_mfm_TT_min.lib
    2727e37ed577690f55f579bc9e3527e0bf05abffebe40022013cbb0742205f6b  views/forsythia_mfm_func.sdc
    ad2f674311e0ceb36543dd291ac09fd45d375eaf7afa379f64cfe295311eaff7  views/forsythia_mfm_shift.sdc

The GDS and the SPEF are not committed and carry time stamps.

Verdicts
--------

- ``make signoff``: ``signoff run`` ended SIGNOFF PASS, 31 checks passed,
  none open, antenna, levels and faults not applicable. ``frozen`` passed
  8 of 8 against ``7_route.odb`` with the seven excepted clock cells, and
  ``rebuilt`` found the nine committed views equal to the build. The own
  checks: floorplan PASS (58 checks), scan flush PASS (16 chains of 599 to
  902 flops), reset and X check PASS, targets PASS (SLVT 11.6%,
  utilization 52.7%, idle 5.201 mW against full load 62.921 mW, 8.3%),
  views PASS (105 checks), clock crossings PASS, and the clock report FAIL
  on its aims (``clk`` skew 116.0 ps and insertion 491.1 ps at SS against
  40 ps and 350 ps), which is on the pending list. ``make`` therefore
  ended with status 2.
- ``signoff run --release``: SIGNOFF PASS, 31 checks passed, none open,
  with ``record`` 21 of 21 against ``runs/signoff.csv``, ``lock`` 3 of 3
  and ``frozen`` 8 of 8. DRC ran on the deck's default 85 of 425 windows.

Worst slack (ps) from the release run, equal to run "Timing ECO for
release 1.1": setup +13.4 at SS in ``func``, +149.8 at TT and +209.5 at
FF; hold +16.3, +14.1 and +11.2 at SS, TT and FF in both modes.

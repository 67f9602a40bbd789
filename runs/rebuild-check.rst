Rebuild check of releases 1.0 to 2.0
====================================

``make rebuild-check`` builds the final layout of graupel_pte for every release up to 2.0 from its own tree
and holds each final DEF and GDS to the SHA-256 figures of the release records. Releases 1.0 to 1.3 are built
in release 1.3's tree (4d7212a) through the ``r13-`` targets, and release 2.0 in its own (84a9133) through
``r20-gds``, as ``make signoff`` builds them. The expected sums stand in ``runs/rebuild_sums.txt``, one line
for each figure, naming the record and section that gives it. The check fails on a changed byte, a missing
file, a figure that its record does not contain, and a rebuilt file that no line covers. A file whose record
gives no figure is reported as unchecked, and passes only where its line says so. The check runs outside CI.

We ran ``nice -n 10 make rebuild-check`` at commit 5060d23 on 2026-12-27, from 05:34 to 05:42 UTC, with the
build folder empty and the default eight threads. It rebuilt all five layouts in 8.0 minutes and ended
FAILED. Every final DEF is byte for byte the one of its release, the GDS of releases 1.0 and 1.1 differ from
their records' sums, and the GDS of releases 1.2, 1.3 and 2.0 have no figure to be compared with. A second
run at c5667ca, whose script names a record by its title in its messages, rebuilt nothing in 13 seconds and
gave the same sums and verdicts.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - release
     - make targets
     - minutes
     - largest process (GB)
   * - 1.0
     - ``r13-gds``
     - 1.9
     - 1.34
   * - 1.1
     - ``r13-eco r13-eco1-gds``
     - 1.2
     - 1.40
   * - 1.2
     - ``r13-eco2 r13-eco2-gds``
     - 1.1
     - 1.43
   * - 1.3
     - ``r13-eco3 r13-eco3-gds``, with the proof of ECO 3's ten sources
     - 1.9
     - 1.80
   * - 2.0
     - ``r20-gds``
     - 1.9
     - 1.41

Results
-------

The DEF figures of releases 1.0 and 1.1 are found only in the release 2.0 record, and every DEF figure is a
prefix of 16 digits (8 in the records of releases 1.2 and 1.3), so only that prefix was compared. Both
prefixes of a DEF were compared where two records give one. The measured sums are given in full. File names
start at ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 8 28 22 30 12

   * - release
     - file
     - expected (record, section)
     - measured
     - result
   * - 1.0
     - ``r13/build/graupel_pte/6_final.def``
     - bf121834ff9a5cb5... (Release 2.0 run, Releases 1.0 to 1.3)
     - bf121834ff9a5cb56d5474f23049b154cd8685322d6da5ec97e93784805e1059
     - pass, prefix
   * - 1.0
     - ``r13/build/graupel_pte/6_final.gds``
     - 8fc70e34897011be1325860808bd4dabf396efcfedb8096e794e66c4023ad2f9 (Release 1.0 run, Hand-off files)
     - 0f95b318616497f0848574fbc0785b56fa716ca4f413290c4390287ec4f2f45f
     - **fail**
   * - 1.1
     - ``r13/build/eco1/graupel_pte/6_final.def``
     - 3a556a3af9513f15... (Release 2.0 run, Releases 1.0 to 1.3)
     - 3a556a3af9513f15d542efc219cbbbe2fca40d3d6f0ea3ff295bf37a6c4d1c14
     - pass, prefix
   * - 1.1
     - ``r13/build/eco1/graupel_pte/6_final.gds``
     - 46ed7cdda0d59ecb0c0650c7e52b246bdb7cffd8631bc07d9de2a53e6f900c6b (Release 1.1 run, Hand-off files)
     - 14a4d7f080f88b508946c3a90e03e62428fbc0639e757c705e6dd2d5ccfe9a79
     - **fail**
   * - 1.2
     - ``r13/build/eco2/graupel_pte/6_final.def``
     - 1760efff885cc8c6... (Release 2.0 run, Releases 1.0 to 1.3), 1760efff... (openings of the Release 1.2
       and Release 1.3 runs)
     - 1760efff885cc8c6cff0af7e136040adb5bd8762518f9b3098530a841bab663e
     - pass, prefix
   * - 1.2
     - ``r13/build/eco2/graupel_pte/6_final.gds``
     - no figure in the record
     - 6448461abca7ca23c8eef921f153da5ddf5ca95c012f668d5a79345bf37f2a38
     - unchecked
   * - 1.3
     - ``r13/build/eco3/graupel_pte/6_final.def``
     - f61adc43a13cf9a3... (Release 2.0 run, Releases 1.0 to 1.3), f61adc43... (opening of the Release 1.3
       run)
     - f61adc43a13cf9a36994e048284469e14718e5acd13bfcc5b49d7c65af29d7f0
     - pass, prefix
   * - 1.3
     - ``r13/build/eco3/graupel_pte/6_final.gds``
     - no figure in the record
     - e1825ec29341b8f4992154fed977255cad1b925ae49cefe2b45d1da16a085f50
     - unchecked
   * - 2.0
     - ``r20/build/r2/graupel_pte/6_final.def``
     - 89f2ed642814eee4... (Release 2.0 run, Releases 1.0 to 1.3)
     - 89f2ed642814eee48fb0370c6b709314c6c7c484af9c0c75d8c45c7e16e147ba
     - pass, prefix
   * - 2.0
     - ``r20/build/r2/graupel_pte/6_final.gds``
     - no figure in the record
     - e42ef876c61d759263faa30cafb3d299782a5405322354c759a5416742b0ed50
     - unchecked

The check's last lines::

    rebuild-check: 10 figures compared, 8 passed, 2 failed, 3 files unchecked (no figure in the record)
    rebuild-check: FAILED

Release 3.0
-----------

Release 3.0 joined the check with ``r30-gds``, which builds its layout from its release commit (a000640) in
``build/r30``. Its record gives full sums of the final DEF and GDS (Release 3.0 run, section Layouts), and its
GDS is written without time stamps, so both files are compared whole. We ran ``make r30-gds THREADS=6`` on an
empty build folder (2.6 minutes, synthesis to GDS), then ``make rebuild-check THREADS=6``, which rebuilt
releases 1.0 to 2.0 in 6.9 minutes and found release 3.0 built. A second run at f1a7671 rebuilt nothing in 14
seconds and gave the same sums and verdicts. Release 3.0's two files pass, and the check still ends FAILED on
the GDS of releases 1.0 and 1.1 alone, as below.

.. list-table::
   :header-rows: 1
   :widths: 8 28 22 30 12

   * - release
     - file
     - expected (record, section)
     - measured
     - result
   * - 3.0
     - ``r30/build/f150/graupel_pte/6_final.def``
     - 17a2cab1de5132734676895ef7b4c2f2b903843fad1983ba5af4430ab27ba9f3 (Release 3.0 run, Layouts)
     - 17a2cab1de5132734676895ef7b4c2f2b903843fad1983ba5af4430ab27ba9f3
     - pass
   * - 3.0
     - ``r30/build/f150/graupel_pte/6_final.gds``
     - 4c48b06f1a1f91ccdeafa8f69bd1bf0b8e8d279bbd6f2b5cb1f02781b5d246ce (Release 3.0 run, Layouts)
     - 4c48b06f1a1f91ccdeafa8f69bd1bf0b8e8d279bbd6f2b5cb1f02781b5d246ce
     - pass

The last line of the check is now ``rebuild-check: 12 figures compared, 10 passed, 2 failed, 3 files unchecked
(no figure in the record)``. The DEF sums of releases 1.0 to 2.0 measured in this run equal those in the
table above, and their GDS sums differ from it, since the dates change with each build. ``make rebuild-check-bad`` at f1a7671 failed each bad input
for its own reason, and release 3.0's lines pass in all three.

``make r30-handoff THREADS=6`` then built release 3.0's views, graupel_pair and the hand-off files in the same
tree in 0.5 minutes. The pair's final DEF and GDS equal the record's sums (9a6c4df3... and 350f6d3b...), the
views equal those committed in ``views/f150``, and ``signoff run signoff/graupel_pte_f150.toml --only
lock,rebuilt`` and the same for graupel_pair_f150 passed against them.

We then ran release 3.0's part of the release run alone at 5baa392, ``make signoff
SIGNOFF_STEPS='$(RELEASE_3_0_STEPS)' THREADS=6``, on the tree built above. Its 46 steps passed in 49 minutes,
with SIGNOFF PASS for graupel_pte_f150 (31 checks, 21.7 minutes) and graupel_pair_f150 (31 checks, 16.5
minutes). Sign-off's worst slacks are release 3.0's (+0.414 ns setup and +0.090 ns hold for the block, +0.342 ns
and +0.193 ns for the pair), its record check found every main figure within 2% of ``runs/signoff.csv``, and the
power estimate from the tree is 22.237 mW, as in the release. The proofs against release 2.0 proved 8 of 8
units. Releases 2.0 and 4.0 were not part of this run.

Why the GDS figures fail
------------------------

The GDS is written by KLayout, which puts the time of writing into the library header and into the header of
every cell (the BGNLIB and BGNSTR records). The release 1.0 and 1.1 records already note that their GDS sums
change with each build. We compared each rebuilt GDS with a build of the same trees made on 2026-12-26 in
another folder of this machine. The files have the same size and differ in 4,472 to 4,496 bytes, all of them
in the dates of the 559 to 562 headers, and with those dates zeroed each pair is equal. The rebuilt release 1.0
GDS, for example, is dated 2026-12-27 05:35:54 and the other 2026-12-26 10:13:30. The GDS files of the release
runs were not kept, so the same cannot be shown against the records' sums. The GDS of a release is
therefore held to its record only through its DEF, the merge script and the kit's cell layouts, which its
tree fixes. We left the two figures in the table as their records give them, so the check fails on them
until it is decided whether they stay, are marked like the missing ones, or give way to sums over the GDS
with its dates zeroed, which no record holds yet.

Unchecked
---------

- The records of releases 1.2, 1.3 and 2.0 give no GDS sum at all. Their lines in ``runs/rebuild_sums.txt``
  say "no figure in the record", so the check reports those files as unchecked and does not fail on them.
- No record gives a full DEF sum, so the last 48 digits of each DEF (56 for the 8-digit figures) are not held
  to a release record. The full sums measured here equal those of the other build above.
- Only graupel_pte's final layout is rebuilt. The graupel_pair GDS sums of releases 1.0 and 1.1 and the other
  hand-off files are not checked here. The committed views are held by sign-off's rebuilt check.

Bad inputs
----------

``make rebuild-check-bad`` (at c5667ca, on the files of the run above) ran three bad inputs, and each failed
for its own reason:

- ``tests/cases/rebuild_sums_bad.txt``, the table with the last digit of release 1.3's 16-digit DEF figure
  changed from 3 to 4::

      FAIL      1.3  build/r13/build/eco3/graupel_pte/6_final.def
                expected f61adc43a13cf9a4...
                note     figure not found in Release 2.0 run, Releases 1.0 to 1.3; changed in its first 16 digits

- ``tests/cases/rebuild_sums_unmarked.txt``, the table without the line that marks release 2.0's GDS as
  having no figure::

      FAIL      build/r20/build/r2/graupel_pte/6_final.gds
                note     unchecked: no line of tests/cases/rebuild_sums_unmarked.txt names it

- A copy of the rebuilt files in which release 2.0's DEF has one byte changed (byte 16,217,555, a 3 made a
  1) and release 1.3's DEF is missing::

      FAIL      2.0  build/r20/build/r2/graupel_pte/6_final.def
                measured 7dac7a180390e0962496229fc521c48fa53238ef21f39fc522a164a247de3572
                note     changed in its first 16 digits
      FAIL      1.3  build/r13/build/eco3/graupel_pte/6_final.def
                note     file missing

.. ---------------------------------------------------------------------------
.. 27_drc_draws_gds.rst : further deck draws and a repeatable GDS
.. ---------------------------------------------------------------------------

===============================================
Run 27: further deck draws and a repeatable GDS
===============================================

Sign-off's deck check runs on a fifth of a die's windows, drawn by a seed.
Run 25 judged 40 of the partition's 200 windows of 10 um and 396 of the
top's 1,980. The partition's final GDS, which run 25 signed off, was checked
on two further draws. The same run traced why a second stream of the top's
final DEF in run 25 gave other bytes, and made every stream repeat exactly.

1. Partition, further draws
===========================

Each draw ran the deck check alone on ``build/mfa_port/final/mfa_port.gds``
(sha256 ``fcb7f76c...``, the file of run 25), three jobs, each into a folder
of its own::

    signoff run signoff/mfa_port.toml --only drc -j 3 --seed 1 --out build/signoff/mfa_port.drc-seed1
    signoff run signoff/mfa_port.toml --only drc -j 3 --seed 2 --out build/signoff/mfa_port.drc-seed2

These were first run as single commands. ``make drc-seeds-mfa_port`` now issues the
same two commands, and it then ran them again, with the result given in
section 2. Seed 1 ended as follows, and seed 2 alike with its own
figures::

    PASS  drc          3 of 3 items passed, 1030 s
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
            note: 26723 markers lie in 11 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL mfa_port (not signed off): 1 passed; ...

The following table gives both draws beside the draw of run 25. Run 25's
time is that of its deck check within the whole run, with eight jobs.

========  =========  ==============  =============  ========
Draw      Windows    Judged markers  Stock markers  Time (s)
========  =========  ==============  =============  ========
run 25    40 of 200  0               27,998         1,335
seed 1    40 of 200  0               26,723         1,030
seed 2    40 of 200  0               26,815         1,022
========  =========  ==============  =============  ========

The stock markers lie in the same 11 rules in every draw, as the following
table gives. Stock blocks break these rules too (via arrays under the wide
grid straps, the cells' own abutment, and spacing rules that the technology
LEF does not give the router), so sign-off counts them and does not judge
them.

=============  ======  ======  ======
Rule           Run 25  Seed 1  Seed 2
=============  ======  ======  ======
V4.M5.AUX.2    11,364  11,295  10,884
V5.M6.AUX.2     6,371   5,642   6,089
V2.M3.AUX.2     5,441   5,371   5,200
M1.S.2          1,670   1,525   1,617
LIG.S.4-5       1,670   1,496   1,607
M4.S.5          1,112   1,008   1,022
M5.S.5            284     246     282
GATE.S.1           33      88      55
M4.S.3             38      35      39
M4.S.4             14      15      16
V0.S.1              1       2       4
=============  ======  ======  ======

The draws overlap. Sign-off does not name the windows it drew, so each
window's place was read back from its clipped GDS in the run folder, as the
cell of a 20 by 10 grid over the die (9.68 by 9.80 um) that holds most of
its small shapes. The script that did this was not added to the project.
By that reading seed 1 shares 16 windows with run 25's draw and seed 2
shares 14, 5 windows are in all three, and the three draws together cover
81 of the 200 windows. No window was drawn in grid columns 3 and 13 (x 29.0
to 38.7 um and 125.8 to 135.5 um), which lie almost wholly over SRAM banks 0
and 3, black boxes without layout here.

2. Repeat of the draws
======================

``make drc-seeds-mfa_port`` ran both seeds again on the same GDS, in 29
minutes (897 s and 820 s in the deck check). Each seed drew the same 40
windows as before, whose clipped files differ only in their dates, and gave
the same markers, line for line in ``violations.txt``. A draw is therefore
fixed by its seed, and the top's draws can be repeated in the same way.

3. Top level
============

The top's draws were not run, because its new layout is not built yet. Once
its GDS is in ``build/vellum_mfa/final``, the same two seeds are drawn by::

    make drc-seeds-vellum_mfa DRC_CORES=N

which writes ``build/signoff/vellum_mfa.drc-seed1`` and ``-seed2`` with a
log beside each.

4. Repeatable GDS
=================

The layout flow streams each level's GDS from its final DEF, merging the
kit's cell GDS and, at the top, the partition's GDS. The stream writer puts
the time of writing into the library header (BGNLIB) and into every cell
(BGNSTR). Two streams of the partition's final DEF, made 11 seconds apart,
differed in 430 bytes, all in the seconds of those dates in 215 records.
Two streams of run 25's top DEF differed in 520 bytes, in 260 records. File
length, library name (``LIB``) and the names and order of the cells (214 in
the partition, 259 at the top) were the same, as was every other record of
the 4,819,068 and 10,751,711 in the files. The merge order and layer map do
not vary, since both come from fixed lists in the flow's settings.

``flow/common/gds_dates.py`` now copies the GDS from the flow's results
folder to ``build/LEVEL/final`` with both dates of the library and of every
cell set to zero. The writer itself writes these bytes when it is told not to
stamp, which was checked on a small layout. The final steps of both levels
call it in the place of the plain copy, and the flow's own files are
unchanged.

Each stream was made by the flow's own stream step: the level's layout
command line (``MFA_PORT_LAYOUT`` or ``VELLUM_LAYOUT`` in the makefiles) with
``WORK_HOME`` set to a folder under ``build/stream`` that held only the
final DEF, and the flow's target ``do-gds``. Each result was then copied by
``python3 flow/common/gds_dates.py IN OUT``. The top streams took the
partition's GDS of run 25 (``fcb7f76c...``), as the top's run 25 did, and
stream c took that file with its dates cleared. The following table gives
the sha256 of each stream before and after its dates were cleared.

=====================================  ===========  =============
Stream                                 As written   Dates cleared
=====================================  ===========  =============
partition, final GDS of run 25         fcb7f76c...  d2b681dc...
partition, stream a                    9ae20752...  d2b681dc...
partition, stream b                    f5ced23d...  d2b681dc...
top, final GDS of run 25               7e4c31c6...  002feae6...
top, stream a                          b7f193a3...  002feae6...
top, stream b                          76f7dc2f...  002feae6...
top, stream c, partition GDS cleared   1f1585e2...  002feae6...
=====================================  ===========  =============

The cleared files are ``d2b681dc7b445d6466ffccd07e5c695608d80cc49bff409c071a1b24e368972c``
for the partition and
``002feae641ff7f18ac648a904e9a02253011750492b220df85252a374d695f74`` for
the top. The top's GDS does not depend on the dates in the partition's GDS.
A new stream of the partition no longer changes the partition GDS's hash,
which the top's final step takes as an input, so it no longer makes that
step run again.

The script is in no stamp, like the makefiles' other recipe lines, so the
partition's GDS in ``build/`` keeps its dates until its final step is next
made. That stream will give ``d2b681dc...``, a new file for sign-off, whose
deck and LVS checks must then judge it before the top takes it in.

5. Not checked
==============

119 of the partition's 200 windows were in none of the three draws, and the
top's draws were not run. The window count rests on reading the window files
back, not on a figure of sign-off. Run 25's first stream of the top
(``34791a95...``, the file that its sign-off hashed) was not kept, so it was
not compared with the later one, and the cause rests on fresh streams of the
same DEF. No GDS with cleared dates has been through sign-off's deck or LVS
check yet. The partition's cleared file was read back in KLayout and gave
the same top cell, 216 cells, 424,237 instances and extent as the file that
run 25 judged.

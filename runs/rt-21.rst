rt-21: the L with the scripts of release 1.4
============================================

Release 1.4 changes the scripts that build the L: the pins script finds the notch's inner
corner in the die polygon and fits the AHB run under the top edge, the macro script
reads whether to screen the decoder band, the trunk script takes its allowances from
``flow/trunk_l.tcl`` and logs its estimates, and the floorplan settings moved into
``flow/outline_l.mk``. The stamps are content-based, so these changes rerun every stage of
the L from the floorplan. rt-21 shows that they leave the L as it was.

rt-21 is ``make cts OUTLINE=l`` and then ``make grt OUTLINE=l`` on a copy of the working
tree whose flow inputs (every file that a stage's stamp reads) equal those of commit
a465ab6 file for file, with an empty build folder and an empty HOME, at the pinned thread
count (``NUM_CORES = 8``). The global-route script changed twice more for the compact
outline (commits c3ea37a and fda6ac5, settings that the L does not set), and the
global-route stage was run again in the same folder with each; the L's flow inputs then
equal those of commit fda6ac5 and of release 1.4 file for file. Its results were compared with those
of rt-19, the clean rebuild of release 1.3 (``runs/rt-19.rst``):

============================ ========================== ==========================
result                       rt-19 (release 1.3)        rt-21 (release 1.4 scripts)
============================ ========================== ==========================
``1_synth.odb`` sha1         b3ea52888efca6119393...    the same
``2_floorplan.odb`` sha1     2094fcad0e32c3f68993...    the same
``3_place.odb`` sha1         280cf5b1047ac28fd140...    the same
``4_cts.odb`` sha1           de44176bbae3589d5065...    the same
``5_1_grt.odb``              DEF and route guides       the same DEF and guides,
                                                        byte for byte
============================ ========================== ==========================

The global-route databases differ in their files (sha1 5750f6c4... against a735debd...),
but ``write_def`` and ``write_guides`` of both are equal byte for byte, and the two logs
are equal line for line apart from times, with the first and with the last global-route
script. The inputs of the later stages (detailed route,
fill and the final report) are unchanged by release 1.4, so the L's routed layout of
release 1.3 stands for release 1.4. Detailed routing was not run in rt-21.

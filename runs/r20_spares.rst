Spare cells in the base and the leaky revision in metal alone
=============================================================

The flow as one plan (run r43)
------------------------------

Before the spare cells, the options that the released layout does not use left
the flow at commit 862389c: anchored registers, placement regions and their
report, the soft blockages of the dead ends and of H2, the designed pin order
with its pitches, and the arrangements of turned memories. The run records that
used them name commit 4428438 (or the tag v1.1), which holds them.

``make final gds THREADS=8`` on commit 862389c, from an empty build folder
(synthesis included), rebuilt the released base layout. Its final DEF has the
sha256 of runs r19 and r36::

    de8298f8bed10572c8d34f3a4f06b6e61d2fb9228f5f91b6977ad20fbe217c65  build/isonzo/layout/final.def

Every stage's database up to ``8_placed`` equalled the one of the build of
commit 57fcc38 as well. This layout is the reference that the base with spare
cells is compared with.

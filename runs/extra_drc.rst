Kit's extra DRC rules at the top
================================

Release 1.1
-----------

The top's sign-off configuration leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), as a release of over 10,000 cells does,
because they run on one core for over an hour. They were run once on the
final layout of top run 9 (the same ``final.def`` as a clean checkout of
``6a73fd5`` builds), with a copy of the configuration in the build folder
that differs only in that key::

    sed 's/^extra_rules = false/extra_rules = true/' signoff/divrx.toml > build/divrx_extra_rules.toml
    signoff run build/divrx_extra_rules.toml --only drc -j 2 --out build/signoff_try/drc_extra

Result: ``PASS  drc  3 of 3 items passed, 3841 s``, and the extra rules'
report (``drc/extra.lyrdb``) holds no marker. As in every top run, the
partitions and the buffer SRAMs are black boxes there, and the partition
passed the main and the extra rules in its own sign-off. Density was not
checked, since the layout holds no metal fill.

The run is not part of ``make signoff``, and the committed configuration is
unchanged.

Release 1.3
-----------

Review row U3: the extra rules were not run on release 1.2's ECO top. They
were run once on the release 1.3 top, the same ``final.def`` and
``final.gds`` that the release runs judged (GDS SHA-256 ``4b702e19...``),
from a scratch checkout of ``7d1f595`` (with the top configuration of
``5d3948f``, which differs only in the partition power figure) whose
``build/`` held copies of the
layout, the partition's views and GDS and the aged Liberty, with the same
one-key copy of the configuration::

    sed 's/^extra_rules = false/extra_rules = true/' signoff/divrx.toml > build/divrx_extra_rules.toml
    signoff run build/divrx_extra_rules.toml --only drc -j 2 --out build/signoff_try/drc_extra

Result: ``PASS  drc  3 of 3 items passed, 3572 s`` (862 rules run, against 590
without the extra rules in the release run), and the extra rules' report
(``drc/extra.lyrdb``) holds no marker, nor do the main decks' reports. As
before, the partitions and the buffer SRAMs are black boxes there, the
partition passed the main and extra rules in its own sign-off, and density
was not checked, since the layout holds no metal fill.

Release 2.0
-----------

The extra rules were run once on the first build's top of release 2.0, the
``final.def`` and ``final.gds``
of that build's release runs (top ``final.def`` ``dd275454...``, which the
clean-checkout ``make signoff`` of ``6d674aa`` rebuilt byte for byte; GDS
SHA-256 ``2f31674d...``), in the build folder of the release runs, with the
same one-key copy of the configuration::

    sed 's/^extra_rules = false/extra_rules = true/' signoff/divrx.toml > build/divrx_extra_rules.toml
    signoff run build/divrx_extra_rules.toml --only drc -j 2 --out build/signoff_try/drc_extra

Result: ``PASS  drc  3 of 3 items passed, 4484 s``, and ``drc/extra.lyrdb``
holds no marker. The partitions and the buffer SRAMs are black boxes there,
as in every top run; density was not checked. An earlier start of the same
run on a layout that was then replaced was stopped and is not counted.


The release top of ``3d9a767`` (``final.def`` ``e0ff0987...``, GDS SHA-256
``b1b76805...``) differs from the first build's in four mirrored tree buffers
and its routes. The same run on it, with the same one-key copy of the
configuration, in the build folder of the clean-checkout ``make signoff``
and its release runs::

    sed 's/^extra_rules = false/extra_rules = true/' signoff/divrx.toml > build/divrx_extra_rules.toml
    signoff run build/divrx_extra_rules.toml --only drc -j 2 --out build/signoff_try/drc_extra

Result: ``PASS  drc  3 of 3 items passed, 2926 s``; ``drc/extra.lyrdb``
holds no marker, nor do the main decks' reports (``front``, ``back``,
``wells``). The partitions and the buffer SRAMs are black boxes there, as
in every top run; density was not checked. A first start of this run in
another build folder stopped at once, since that folder held no partition
sign-off report for the black box, and is not counted.

Release 3.0
-----------

Review row X4: the extra rules were run once on the release 3.0 top, the
``final.def`` and ``final.gds`` of the working build (``final.def``
``0279e6bd...``, GDS ``b6a14927...``, the same files as the clean-checkout
builds of ``71b9be0``), with the same one-key copy of the configuration::

    sed 's/^extra_rules = false/extra_rules = true/' signoff/divrx.toml > build/divrx_extra_rules.toml
    signoff run build/divrx_extra_rules.toml --only drc -j 2 --out build/signoff_try/drc_extra

Result: ``PASS  drc  3 of 3 items passed, 6404 s`` (862 rules run). The main
decks' reports (``front``, ``back``, ``wells``) hold no marker. The extra
rules' report holds one: ``M4.d`` (Metal4 area at least 0.144 um2), a
0.21 by 0.67 um polygon at x 1234.0 um, y 2331.3 to 2332.0 um, 1.4 um inside
``u_comb1``'s north edge. The top has no wire there; the partition's own
``scan_out[0]`` net has a Metal4 stub with its via to Metal5 at that place
(x 381.6 um, y 732.06 to 732.48 um in the partition), and the partition's
sign-off, which runs the extra rules on its whole GDS, has no marker in any
of its extra reports. The partitions are black boxes in the top's run;
whether the marker is a partition shape cut at the box was not traced, and
it is listed as open. Density was not checked. The run took 107 minutes beside
the other runs of the release.

Release 3.2
-----------

Review row X4 asked for the extra rules on each released top. They were run
on the release 3.2 top (working build, run 36, ``final.def``
``34a755e9...``, GDS ``5eb4611d...``, the layout that the clean ``make
signoff`` of ``0fdb2b7`` rebuilt byte for byte) from a snapshot of its DEF
and GDS, with the one-key copy of the configuration whose ``def`` and
``gds`` paths name the snapshot::

    sed -e 's/^extra_rules = false/extra_rules = true/' \
        -e 's|"build/divrx/final.gds"|"SNAPSHOT/final.gds"|' \
        -e 's|"build/divrx/final.def"|"SNAPSHOT/final.def"|' \
        signoff/divrx.toml > build/divrx_extra_rules.toml
    signoff run build/divrx_extra_rules.toml --only drc -j 2 --out build/signoff_try/drc_extra37

Result: ``PASS  drc  3 of 3 items passed, 4372 s``, and the extra rules'
report (``drc/extra.lyrdb``) holds no marker, nor do the main decks'
reports. The ``M4.d`` marker of release 3.0's run inside ``u_comb1``'s north
edge is not there, with the same partition layout; why it came and went was
not traced. As before, the partitions and the buffer SRAMs are black boxes
there, and density was not checked.

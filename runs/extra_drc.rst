Kit's extra DRC rules at the top
================================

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

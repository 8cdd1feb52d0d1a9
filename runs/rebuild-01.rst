..
   -----------------------------------------------------------------------------
   rebuild-01.rst : releases 1.0 and 1.1 rebuilt from main
   -----------------------------------------------------------------------------

==============================================
Run rebuild-01: releases 1.0 and 1.1 from main
==============================================

Once main carried the 16-lane derivative, each release was rebuilt from the
checkout of main by the layout-only targets of commit ae20c4e, which clone
the release commit into build/release-VERSION/tree, build its final
databases there with its own Makefile and thread counts, and compare the
final DEFs with those of the release runs::

   make release-1.1-layout      # commit 21599d5, 6 min 44 s
   make release-1.0-layout      # commit 1a2eec2, 3 min 10 s

Both ran on an empty build folder. Every final DEF came out byte-identical
to the release's:

================  ==========  ==================================  ==========
Release           Level       MD5 of final.def                    Release run
================  ==========  ==================================  ==========
1.0               ilkn_quad   3fe6539844d02e972439ce2407654150    release-01
1.0               ilkn_top    597c2611fa5cccdfc9553b0857cc0e5b    release-01
1.1               ilkn_quad   3fe6539844d02e972439ce2407654150    release-02
1.1               ilkn_top    597c2611fa5cccdfc9553b0857cc0e5b    release-02
1.1               ECO top     6a32da7a2b80b57bff8cbdaaf43ebe72    release-02
================  ==========  ==================================  ==========

The lines of the two runs::

   release 1.1 ilkn_quad final.def: 3fe6539844d02e972439ce2407654150, equal to the release's
   release 1.1 ilkn_top final.def: 597c2611fa5cccdfc9553b0857cc0e5b, equal to the release's
   release 1.1 ilkn_top_eco final.def: 6a32da7a2b80b57bff8cbdaaf43ebe72, equal to the release's
   release 1.0 ilkn_quad final.def: 3fe6539844d02e972439ce2407654150, equal to the release's
   release 1.0 ilkn_top final.def: 597c2611fa5cccdfc9553b0857cc0e5b, equal to the release's

The whole release runs with sign-off (``make release-1.0`` and ``make
release-1.1``, which run the release's ``make signoff`` or ``make
signoff-eco`` with the release bars in the same tree) were not run here;
the release runs release-01 and release-02 are their record.

..
   -----------------------------------------------------------------------------
   rebuild-02.rst : releases 1.0 and 1.1 rebuilt from main at the RTL freeze
   -----------------------------------------------------------------------------

================================================================
Run rebuild-02: releases 1.0 and 1.1 from main, on a new machine
================================================================

Run rebuild-01 was repeated on a fresh clone of commit 6ac7558, on a newly
booted machine with an empty build folder, while run ilkn16-signoff-02
signed off the derivative beside it::

   make release-1.1-layout      # commit 21599d5, 13 min 21 s
   make release-1.0-layout      # commit 1a2eec2, 5 min 43 s

The times are about twice those of rebuild-01 because of the load beside
them. Every final DEF came out byte-identical to the release's::

   release 1.1 ilkn_quad final.def: 3fe6539844d02e972439ce2407654150, equal to the release's
   release 1.1 ilkn_top final.def: 597c2611fa5cccdfc9553b0857cc0e5b, equal to the release's
   release 1.1 ilkn_top_eco final.def: 6a32da7a2b80b57bff8cbdaaf43ebe72, equal to the release's
   release 1.0 ilkn_quad final.def: 3fe6539844d02e972439ce2407654150, equal to the release's
   release 1.0 ilkn_top final.def: 597c2611fa5cccdfc9553b0857cc0e5b, equal to the release's

The whole release runs with sign-off (``make release-1.0`` and ``make
release-1.1``) were not run here either.

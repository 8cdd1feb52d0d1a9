..
   -----------------------------------------------------------------------------
   rebuild-04.rst : releases 1.0 and 1.1 laid out again from release 2.0
   -----------------------------------------------------------------------------

=================================================
Run rebuild-04: releases 1.x from release 2.0
=================================================

``make release-1.0-layout`` and then ``make release-1.1-layout`` ran in the
clean checkout of commit 499a325, the commit of release 2.0, beside the top's
sign-off of run release-03, with the same environment (empty HOME, only
PATH, FLOW_HOME and PYTHON_EXE set). Each target cloned its release commit
into ``build/release-VERSION/tree``, built its final databases there with
that commit's own Makefile and thread counts, and compared each final DEF
with the MD5 of its release run::

   release 1.0: build/release-1.0/tree at 1a2eec2
   release 1.0 ilkn_quad final.def: 3fe6539844d02e972439ce2407654150, equal to the release's
   release 1.0 ilkn_top final.def: 597c2611fa5cccdfc9553b0857cc0e5b, equal to the release's
   release 1.1: build/release-1.1/tree at 21599d5
   release 1.1 ilkn_quad final.def: 3fe6539844d02e972439ce2407654150, equal to the release's
   release 1.1 ilkn_top final.def: 597c2611fa5cccdfc9553b0857cc0e5b, equal to the release's
   release 1.1 ilkn_top_eco final.def: 6a32da7a2b80b57bff8cbdaaf43ebe72, equal to the release's

Release 1.0's layout took 393 s and release 1.1's, which also applies the
ECO to release 1.0's routed top, 913 s. Every final DEF equals that of runs
release-01 and release-02, so both releases stay buildable from main at
release 2.0. Neither release was signed off again in this run.

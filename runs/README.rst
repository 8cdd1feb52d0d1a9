..
   -----------------------------------------------------------------------------
   README.rst : table of layout and synthesis runs
   -----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this file. The table
below gives the figures of every run so far, at the slow corner (SS, 0.63 V,
100 C) in func mode with 5% derates, 30 ps setup uncertainty and ideal clocks.
No run has reached routing yet, so the DRC count is not available in any row.

=========  =========  ========  ========  =========  ========  ========  =====  ===========
Run        Level      Stage     WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)
=========  =========  ========  ========  =========  ========  ========  =====  ===========
synth-01   both       synth     n/a       n/a        n/a       n/a       n/a    see record
place-01   quad       3_place   +14.4     0          +10.9     0         n/a    5,557
place-01   top        3_place   -120.6    -1,487.8   +19.6     1         n/a    49,669
place-02   quad       3_place   +97.2     0          +2.2      0         n/a    3,899
place-02   top        3_place   +48.3     0          +19.7     0         n/a    37,249
place-03   quad       3_place   +65.0     0          +6.9      0         n/a    3,855
place-03   top        3_place   +36.4     0          +21.1     39        n/a    37,158
=========  =========  ========  ========  =========  ========  ========  =====  ===========

Area is the placed cell area, including the four quads at the top. Overflow
is from a global route made after placement to judge routability.

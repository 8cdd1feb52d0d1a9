..
   -----------------------------------------------------------------------------
   signoff-03-top-drc.rst : first DRC, LVS and electrical run of the top
   -----------------------------------------------------------------------------

==============================================
Run signoff-03: first DRC of the top
==============================================

The top with the lane port band and the reworked grid (commit 1a9d357) was
given to the sign-off command's drc, lvs and electrical checks alone, with
four jobs, since drc had not been reached in run signoff-02. It took
3,631 s, almost all of it in drc. electrical now passed (13 of 13, the lane
ports buffered) and so did lvs. drc failed on three rule classes that the
kit's stock blocks do not have::

   fail rule/M4.W.3: 240 of 'M4 vertical width may not be an even integer
        multiple of its minimum width' at (87.08, 57.17) ...
   fail rule/M6.W.2: 178 of 'Max. vertical width of M6 : 640nm' at
        (111.78, 71.28) ...
   fail rule/M7.W.2: 40 of 'Max. horizontal width of M7 : 640nm' at
        (9.08, 69.83) ...

All three came from the power grid. The macros' M5 straps had been widened
to 0.216 um for the drop, and the via from such a strap to a macro's 0.096
um M4 bar leaves an M4 pad 0.096 um tall, an even multiple of the 24 nm
minimum width. The via stacks that pdngen builds from the top's M5 straps
to the 1.6 um M8 straps, and from the quads' M6 pins to the 1.6 um M9
straps, take the upper strap's width on the layers between, so their M6
and M7 pads were 1.6 um wide against a limit of 0.64 um.

The macros' straps are 0.120 um again, at 1.08 um instead of 2.16 um, and
M8 and M9 carry 0.544 um straps at 5.4 um instead of 1.6 um straps at
10.8 um. The new GDS of both levels was scanned in KLayout for these three
rules alone (a scratch check, not part of the project), which found none,
and the power and drop checks were run again. A first try of the narrow M8
and M9 straps at 0.256 um spacing left 95 spacing faults between them in
detailed routing; they are 0.544 um apart now.

The table below gives the drop at each step (limit 1% in the quad, 2% at
the top).

==========================================  ==============  ==============
Grid                                        Quad VDD, VSS   Top VDD, VSS
==========================================  ==============  ==============
First grid (signoff-01, signoff-02)         1.27%, 1.24%    2.07%, 2.38%
Wide macro straps, M8 and M9 1.6 um, 10.8   0.39%, 0.40%    1.34%, 1.45%
This run's fix                              0.41%, 0.43%    1.17%, 1.29%
==========================================  ==============  ==============

drc was not run again on the fixed layout before the final sign-off run.

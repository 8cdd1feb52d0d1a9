..
   -----------------------------------------------------------------------------
   trial-01-signoff-checks.rst : partial sign-off runs ahead of signoff-05
   -----------------------------------------------------------------------------

==============================================
Run trial-01: sign-off checks ahead of the run
==============================================

Before run signoff-05, parts of the sign-off were run on working builds, each
with its own output folder, to find failures while the flow could still
change. Each decided a change, and the table below gives them in order.

=========  ========  ==============================  ====================================
Part       Level     Build                           Outcome and change
=========  ========  ==============================  ====================================
trial-01a  top       00a6b01, flow of signoff-04,    slack passed (func FF hold +10.5 ps,
           timing    RTL with the crossing fix       the layout's own +10.3 ps); the
                                                     pending port buffer row had nothing
                                                     under it. Led to the ECO stage on
                                                     extracted parasitics
trial-01b  quad      first flow with the ECO stage   28 checks ran; electrical failed on
           whole                                     two hold cells over the slew limit
                                                     (0.416 ns against 0.32), gatesim on
                                                     reset_fabric ("lane skew of 322
                                                     cycles is below 61 words"). Led to
                                                     the ECO's slew buffering and the
                                                     bench's skew floor
trial-01c  top       same flow, all checks but       slack, ir (1.72% VDD, 1.78% VSS with
           partial   bench, drc and levels           M8 and M9 at 10.8 um), power, clocks
                                                     passed; electrical failed on one pin
                                                     (rebuffer10147/A 0.3326 ns)
trial-01d  top       ECO with repair_design for      layout only: setup -118.8 ps after
           layout    slew                            2,829 buffers into and over the
                                                     quads. repair_design dropped
trial-01e  top       ECO with slew buffering only    layout only: setup +3.9 ps, three
           layout                                    hold cells in series on the worst
                                                     path. Hold repair keeps the setup
                                                     margin from then on
trial-01f  top       bench and gatesim on the        gatesim: reset_fabric hit its
           function  bench after the crossing and    watchdog from two random starts
                     review runs                     (skew of 61 words moved to 62). The
                                                     run now sets 60 words
=========  ========  ==============================  ====================================

The first check of trial-01a showed that the layout's extraction and the
sign-off's gave the same hold slack at the top within 0.2 ps, so the hold
margin was lost before extraction (run eco-01). Trial-01b and trial-01c
gave the first figures of the top's IR drop with the sparser upper grid of
run route-03, within the 2% limit. None of these runs signs anything off;
their builds are working builds of commits between 00a6b01 and 7ad16e4, and
only run signoff-05 counts.

Early sign-off on the placed layout
===================================

``make flow-early`` ran the sign-off command's early checks on the placed DEF of the first
placement (layout scripts at ecfa60c), in both modes and at every corner, with ideal clocks and
no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 21 s
            note: only taps were judged, by the rows and by the 103321 of 103321 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 292 s
    PASS  constrained  19 of 19 items passed, 292 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
    PASS  sdc          21 of 21 items passed, 293 s
    figures: timed_endpoints=81172 exceptions=17 excepted_endpoints=254 max_delays_ns=5.7407
    SIGNOFF PARTIAL gonbad_adr (not signed off): 5 passed

The verdict PARTIAL is the best that an early run gives. Slack, clocks, port reference pins
and everything after placement are judged only by a whole run.

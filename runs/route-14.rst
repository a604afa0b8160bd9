Run route-14: the ECO with its extractions in sessions of their own
===================================================================

Route-14 runs the ECO again on route-11's routed database, with the flow files of commit
``ef1afe1``, by ``make gds final-views`` in a clone at that commit. The only change from
route-13 is that the ECO's extractions run in a session of their own on a copy of its database
(``flow/eco_extract.tcl``). In route-13 the antenna stage had stopped with DRT-1010 on wires
that the ECO's in-session extraction had reordered (record of route-13).

Results
-------

- The ECO's late rounds gave route-13's figures: setup -0.099, -0.120, +0.022 and +0.018 ns
  at the starts of rounds 1 to 4 (func at ss, the ECO's extraction of its routes). No pin was
  above 0.95 ns after round 1, the same ten nets were buffered, and the router ended with 0
  markers. One net still broke the antenna rule after the last route.
- Before each route, 486 or 487 nets were routed anew for a feed-through on a met1 pin,
  against 432 or 433 in route-13. Route-13's in-session extractions had reordered the wires
  that this check reads.
- The antenna stage's detailed routes ran with no DRT-1010. The first ended with 0 markers,
  and the net still broke the rule. The stage gave its gate ``wire21259`` (net
  ``ring_read_data[17]``, met3 ratio 713.40 against 400) a buf_16, then a diode at 471.63, and
  its third check found 0 nets, with 0 router markers after its last route.

- Finish and GDS ran. The finished block's ss timing view (the flow's own extraction, which
  matched sign-off exactly on route-11) gives setup +0.018 ns in func and +5.232 ns in shift,
  hold +0.376 ns at ss and +0.053 ns at ff (ff view), and no slew, capacitance or fanout
  violator at ss
  (``route-14/reports.txt``). The layout picture is ``route-14/layout.png``.

On the flow's own figures both of route-11's sign-off misses are gone. The setup margin is thin,
+0.018 ns on the path to ``queue[3].u_queue.slot[7]``'s clock-gate enable, which sizing could
not improve after the ECO's second round.

What was not run
----------------

The tt timing view was still running when this record was written. ``signoff run`` and the own
checks did not run on route-14. and the own checks did not run on route-14. The ECO's hold figure at ff uses the routing stage's extraction,
with no wire on the changed nets (+0.052 ns).

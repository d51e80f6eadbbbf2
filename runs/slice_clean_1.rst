Slice run slice_clean1: make slice-final from a clean clone
===========================================================

``slice_clean1`` is the first build of the slice by ``make slice-final slice-views`` from a clean
clone at commit 0a01ce0, with an empty build folder and an empty HOME, at six threads, beside the
top's routed repair (run ``top_6``). It answers whether the committed flow rebuilds the slice that
the release delivers (``slice48j``, which was built across the flow's fixes).

It does not, quite. The chain ran from synthesis through the routed repair's four rounds in about
3 h 20 min, sharing the machine, and stopped there, because none of the rounds met setup:

===== ============ ============= =========================================
round setup ps     hold ps       changed nets routed (other nets rerouted)
===== ============ ============= =========================================
1     -50.0        +2.4          11,268 (148)
2     -11.5        -6.1          1,072 (33)
3     -9.4         -3.4          505 (18)
4     -12.3        -0.0          404 (2)
===== ============ ============= =========================================

The repair's round figures are on the flow's own extraction. The loop in flow/rules.mk
(``repair_rounds``) ends the make with an error when the fourth round is still open, so the
finishing steps (``do-finish``, ``do-gds``) were run by hand on the fourth round's database, and
sign-off ran on it without ``--record`` (``signoff run signoff/tre_slice.toml -j 4``, in the
clone). Its verdict was SIGNOFF FAIL on two checks:

* slack: setup -12.3 ps at SS in the func mode on 23 of 17,185 endpoints, from the context bank's
  ``rdata_out[37]`` to ``u_context_pipeline.p2_egress_word[62]``; TT +185.4 ps, FF +285.3 ps;
  hold +4.5 ps at FF, +13.6 ps at SS; shift mode +5,645.4 ps;
* record: the setup figure left the recorded one (+10.5 ps) by more than its tolerance.

Everything else that it judged passed: clocks (port skew 28.9 ps, clock slew 56.0 ps at TT), DRC
(0), LVS, routing, equivalence, IR (0.28%, 1.95 mV), power (33.9 mW), and 22 checks in all; bench,
coverage, mutants and gate-level simulation stayed open on the wide run's rows, as on ``slice48j``.
Cells placed: 37,878 (37,867 on ``slice48j``).

``slice48j`` met setup in its third repair round (+7.5 ps) and the inputs' hold in a fourth,
which ran after the port budget fix (runs/slice_route_48j.rst); its first round routed 2,775 nets
and left setup at -20.0 ps, where the clean build's first round routed 11,268 and left -50.0 ps.
The clean build reads the port budgets after the parasitics from its first round on, which
``slice48j`` did only in its fourth, and its later rounds stall near -10 ps. So the flow as
committed rebuilds the slice 12.3 ps short of setup at SS, and the delivered slice stays
``slice48j``. Not yet known: why the first round's changes differ by a factor of four. Left to do:
read the first round's setup paths against ``slice48j``'s, then let the chain run rounds while the
figures improve rather than a fixed four, and run the clean build again.

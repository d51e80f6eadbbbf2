Slice clock tree at 48 flows
============================

The slice of commit e48918c was placed (``make slice-final``, eight threads) and taken through the
clock tree. The first attempt at the tree step was stopped during its timing repair, and the
step was run again from the placed database with one constraint change.

First attempt
-------------

Repair after the tree started from 1,068 violating endpoints, most of them the test-enable pins of
the clock gates::

    0* | ... | -228.129 | -6201.5 | -37384.7 | 1068 | u_issue_queue.g_entry\[6\].u_gate.u_icg/ENA
    60* | ... | -102.911 | -3107.0 | -34770.3 | 1068 | ...u_bank.u_read_gate.u_icg/SE

The flow's own mode leaves ``scan_en`` free and gave it the functional input budget of 533 ps, so
every clock gate's SE pin carried a setup path at 1066.6 ps that does not exist in either
sign-off mode. In the flow's mode ``scan_en`` now arrives at the clock edge (commit 694880d), and
the shift mode keeps its 40% budget.

Second attempt
--------------

============================== ==================== ====================
figure (SS unless stated)      first attempt        second attempt
============================== ==================== ====================
violating endpoints at start   1,068                897
setup WNS after repair         not reached          -10.9 ps
setup TNS after repair         not reached          -29.7 ps (6 endpoints)
hold endpoints found (FF)      not reached          6,417
hold buffers inserted          not reached          7,830 (+6.6% area)
register insertion delay       --                   about 320 ps
bank read clock arrival        --                   about 374 ps
sift compare slack             --                   +2.0 ps (80 ps needed)
============================== ==================== ====================

The banks are clocked about 54 ps after the register leaves, because each bank clock passes its
own clock gate, which the tree builder balances as an ordinary sink. The plan takes them about
40 ps ahead, and the sift compare's 80 ps margin depends on it (``scripts/sift_margin.tcl`` on
``build/tre_slice/cts.odb``). Most hold buffers sit on scan-chain SI pins, which chain neighbouring
flops with almost no wire.

Not checked in this run: slew and capacitance after the tree, and timing at FF with parasitics.
The next tree run hangs the banks' clock gates on the register tree ahead of the leaves.

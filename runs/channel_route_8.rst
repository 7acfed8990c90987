====================================================
Partition at 52%: outline, scan enable and SRAM pins
====================================================

The routed partition of ``channel_route_7`` stood at 51.08% utilization
against the specification's 52% (``targets_27``; the check allows 51.5% to
52.5%). Its outline had come from the growth from the scan netlist to the
routed cells measured on ``channel_route_4`` (1.34), before the clock tree's
200 um buffer distance and the grant and idle changes took 10,000 um2 out of
the routed cells. Runs ``channel_route_8`` to ``channel_route_11`` are
``make channel NUM_CORES=3`` in a second checkout of the branch that was
merged as commit ``0ace3fe``, each judged by ``signoff run
signoff/cre_channel.toml`` (signoff 1.6d) and ``make check-targets``.

channel_route_8: growth 1.303
=============================

The growth measured on ``channel_route_7`` is 1.303 (340,580 um2 routed
against 261,365 um2 of cells and scan multiplexers). The outline became
896.16 x 1,164.24 um. Sign-off failed on setup:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.90501 ns (at least 0), scan_en to u_outbound/u_keystream/key[25]$_DFF_P_/SCE; 268 of 7675 endpoints miss, by 51.91 ns in all

The placement repair had buffered the 2,468 loads of ``scan_en`` for fanout
alone, as a chain of up to nine levels of ``sg13g2_buf_1``
(``fanout5362`` drove 0.24 pF at a 1.54 ns transition). ``channel_route_7``
had the same structure, nine levels deep, and met by luck of placement.

channel_route_9: scan enable tree by position
=============================================

``flow/cre_channel/scan_tree.tcl``, before the placement's timing repair,
takes the repair's buffers off ``scan_en`` and builds a tree by position
from the port buffer (``flow/cre_top/buffer_tree.tcl``, as the top's scan
trees), which the repair then sizes:

.. code-block:: text

   [INFO FLW-1132] scan_en: 2468 loads, 431 repair buffers removed, 400 tree buffers.

Setup was +0.464 ns at sign-off. The tree's nets took the names of other
tree buffers (``insert_buffer`` numbers both apart), so that sign-off read
184 nets in part from the SPEF and could not read the netlist (rtl,
structure, crossings, equiv, power, ir and gatesim stopped). The routed cells
grew to 345,064 um2, and utilization to 52.50%, just over the band.

channel_route_10: growth 1.320, nets renamed
============================================

The hook now renames such nets (``flow/cre_top/net_names.tcl``, 176 nets),
and the outline takes the growth measured on ``channel_route_9``, 1.320: 900.00
x 1,171.80 um. Utilization was 51.98%, and sign-off failed only one pin's
fanout:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_slot_buffer/u_sram_east/wire2825/X 12 (at most 8)

``wire2825`` (``sg13g2_buf_4``) was a wire buffer of the placement's
repair, with 12 of the east SRAM's ``A_BIST_DIN`` pins from its first stage
on; no later stage changed it.

channel_route_11: SRAM pin trees
================================

The same hook gives each net into SRAM pins with more than 8 loads a tree by
position:

.. code-block:: text

   [INFO FLW-1133] 6 nets into SRAM pins over the fanout limit, 12 tree buffers.
   [INFO FLW-1060] 183 nets renamed apart from instances of the same name.

Sign-off: ``SIGNOFF PASS cre_channel: 30 passed``. The figures were then
recorded with ``--record`` (``channel_record_11``).

==============================  =====================  =====================
Figure                          ``channel_route_7``    ``channel_route_11``
==============================  =====================  =====================
Die                             904.32 x 1,175.58 um   900.00 x 1,171.80 um
Utilization, routed             51.08%                 51.97%
Aspect, height/width            1.3000                 1.3020
Standard-cell area              340,580 um2            345,450 um2
Setup, slow                     +0.280 ns              +0.186 ns
Hold                            +0.062 ns              +0.074 ns
Power, workload, typical        54.85 mW               55.23 mW
Clock insertion, slow           1.381 to 1.588 ns      1.373 to 1.602 ns
==============================  =====================  =====================

The runs used ``flow/cre_top/net_names.tcl`` as it stood before commit
``ae8b076``, which changed only its comments. The stage hashes of the
partition's placement repair and later stages were therefore rewritten once by
hand in the build folder, so that ``make`` keeps this partition. The top has
not yet been built on it. Every top figure in the README is still that of
run 27 on ``channel_route_7``.

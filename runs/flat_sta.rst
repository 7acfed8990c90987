==========================================
Flat timing across the hierarchy
==========================================

``make flat-sta`` times the top with the partitions' own logic in OpenSTA.
For each mode (func, shift) and corner (slow, typ, fast) it opens two
sessions. The flat session links the top's final netlist to the partition's
final netlist in all four copies, reads the top's SPEF, and reads the
partition's SPEF once for each copy with ``read_spef -path``. The view session
times the same top with the partition's Liberty view of that corner, as the
top's sign-off does. Both read the top's SDC of the mode with the clock tree
taken as built. Setup is judged at the slow corner and hold at the slow and
fast corners, and the typical corner is reported only. Each session also
reports the worst setup and hold paths into and out of a partition, and
counts, for the top and for each copy, the drivers that carry no
parasitics. Any such driver fails the run.

Status
------

The routed top did not exist during this work, so ``make flat-sta`` stopped
at its input check and gave no timing figure:

.. code-block:: text

   flat_sta: build/cre_top/6_final.v is missing

The sessions were tried on a stand-in top instead, the top's synthesized
netlist without parasitics, around the routed partition. Its slacks mean
nothing, because the top has no clock tree and no wires, but it shows the
annotation check. The stand-in gave the counts in the following table, for
the func mode at the slow corner.

=============================  ===================  ==========================
Drivers without parasitics     All four copies      Copy 3 left out
                                                    (``sta_missing_copy.env``)
=============================  ===================  ==========================
Top (no top SPEF)              37,064               37,197
``g_partition[0..2]``          0 each               0 each
``g_partition[3]``             0                    20,216
=============================  ===================  ==========================

``make flat-sta-bad`` reads the same case on the routed top and passes only
when the run fails and names ``g_partition[3].u_channel`` alone. It can run
once the routed top exists.

Findings
--------

The partition's final netlist holds no antenna diodes, while its SPEF lists
them as loads, and OpenSTA warns for each:

.. code-block:: text

   Warning 1648: build/cre_channel/6_final.spef line N, instance ANTENNA_234:A not found.
   Warning 1650: build/cre_channel/6_final.spef line N, net ANTENNA_234 not found.

The 23 nets that carry a diode are therefore only partly annotated, and
their diode capacitance is missing, which is slightly optimistic. The run
counts partly annotated drivers as a note, not a failure. The clock tree's
dummy loads (``clkload*``) have no output net and are not counted.

The top's SDC sets its port budgets against the mean clock arrival over every
register in the session. In the flat session this includes the partitions'
registers, so its reference pin can differ from the one that the top's
sign-off picks, and port paths are not exactly comparable between the two
views.

Not checked: every figure of the routed design, including the comparison of
the flat and view sessions and the split of the 7.268 ns between the levels
that the floorplan derivations leave to this run.

Routed top of run 21 with the VSS straps (``flat_sta_2``)
---------------------------------------------------------

``scripts/sta/flat_sta.sh`` was run with ``TOP_RESULTS=build/cre_top_r22``
(run 21's routed top with the VSS straps, as judged by ``top_signoff_5``) and
the partition of ``channel_route_7``. It ends ``RESULT FAIL`` on timing. No
driver lacks parasitics: in every session the drivers without a net (673 in
the top, 240 in each copy) and without a load (26) are listed in the run's
files, and no net is missing or partly annotated.

=====  ======  ==================  ==================  ======================
Mode   Corner  Setup, flat / view  Hold, flat / view   Hold out of a
                                                       partition, flat / view
=====  ======  ==================  ==================  ======================
func   slow    -0.982 / -0.925     -0.058 / +0.117     +0.261 / +0.271
func   fast    +1.861 / +1.757     -0.136 / -0.042     -0.091 / +0.045
shift  slow    +21.456 / +21.763   -0.340 / -0.165     +0.261 / +0.271
shift  fast    +26.417 / +26.339   -0.293 / -0.199     -0.091 / +0.045
=====  ======  ==================  ==================  ======================

The view column is within 1 ps of the top's sign-off on the same layout
(-0.925 ns setup, -0.041 ns hold at fast in ``top_signoff_5``). The worst flat hold at fast is on the
re-encoder's input words from ``dec_rx_data`` (-0.136 ns), a port path, whose
budget is set against the mean clock arrival of every register in the
session, so that it is not exactly comparable between the two sessions.

The path out of a partition that the two sessions disagree on runs from the
march engine's ``pass`` register in partition 2 through its output buffer
``output2369`` and ``bist_pass[0]`` into ``u_bist_ctrl/pass_q[4]``: -0.091 ns
flat, +0.045 ns with the view. From the partition's clock pin to its output
pin the flat session reads 0.850 ns, with 0.085 pF on the output buffer, and
the view reads 1.001 ns. The partition timed alone at fast, as its view is
written, reads 0.986 ns to the pin, with 0.152 pF on the same buffer and
0.055 ns of wire from the buffer to the pin. One of the two sessions
therefore misses part of that port net; which one was not traced, and the
flat figures at partition outputs are not a result until it is. Writing the
fast view from the partition's SPEF scaled by 0.88, as sign-off reads it,
moved the arc by 0.014 ns, and the SDC's timing derates do not reach the
view at all (the arc was the same with the late derate set to 0.95).

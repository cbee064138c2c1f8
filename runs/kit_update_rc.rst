Wire RC of the updated kit
==========================

The kit update raises the wire capacitance of M1 to M7 by 10%, both in the
layer RC that the flow reads for its estimates and in the extraction
rules. This record shows that the change reaches the tools. One net of the
partition was timed with the installed kit and with the updated copy, and
every other figure of the two kits was compared.

What was run
------------

You run the check from the repository's root once the kit update and the
partition's placed and final databases exist:

.. code-block:: sh

   make kit-update
   make check-kit-update-rc BUILD=SCRATCH
   make check-kit-update-rc-bad BUILD=SCRATCH

``KIT_RC_INSTALLED`` and ``KIT_RC_UPDATED`` name the two kits,
``KIT_RC_PLACED_ODB`` and ``KIT_RC_ROUTED_ODB`` the databases, and
``KIT_RC_PLACED_NET`` and ``KIT_RC_ROUTED_NET`` a net of your choice. The
check runs four OpenROAD sessions on two threads, one for each kit and
database, so that no session loads both kits. Each session reads its kit
through the flow's own setup with the kit as ``PLATFORM_DIR``. It took
77 s.

The run used a clean build of the partition in a scratch folder. The placed
database was ``3_place.odb`` (stage key ``7e4259747c504c5d``, SHA-256
``c5e398d7...``), and the routed one ``6_final.odb`` (stage key
``e24b53b5647679b6``, SHA-256 ``396df0d1...``). The updated kit came from
``make kit-update`` (key ``ad234aea5e478fbe``, digest of the written files
``896fad2e51b79d11``).

Without a named net, the check takes the signal net of two to five pins
without ports whose pins lie furthest apart, so that the wire carries most
of the load. On the routed database it takes the first such net whose
wires lie on M1 to M7 alone. Both picks gave ``net1315``, the net from a
``BUFx6f`` to ``wd_in[24]`` of one record macro in each bank. It spans
120.4 um and is routed on M2 to M5 (1.5, 2.9, 49.0 and 74.5 um), with one
via from M1, seven each on V2 and V3 and eight on V4.

Results
-------

.. list-table:: Net ``net1315`` on both kits
   :header-rows: 1

   * - Figure
     - Installed kit
     - Updated kit
     - Ratio
   * - Placed, wire capacitance of the estimate (fF)
     - 20.872
     - 22.959
     - 1.100
   * - Placed, pin capacitance (fF)
     - 10.000
     - 10.000
     - 1.000
   * - Placed, resistance of the estimate (ohm)
     - 3,937.7
     - 3,937.7
     - 1.000
   * - Routed, ground capacitance (fF)
     - 6.353
     - 6.988
     - 1.100
   * - Routed, coupling capacitance (fF)
     - 19.264
     - 21.191
     - 1.100
   * - Routed, total capacitance (fF)
     - 25.617
     - 28.179
     - 1.100
   * - Routed, resistance (ohm)
     - 2,799.2
     - 2,799.2
     - 1.000

The placed figures come from ``estimate_parasitics -placement`` after the
flow's ``apply_rc``. They are the same at the slow and fast corners, and
``report_net`` gives the same wire capacitance as the SPEF that the
estimate writes. The routed figures come from ``extract_parasitics`` with
the kit's ``rcx_patterns.rules``, as the final stage runs it.

.. list-table:: Layer RC and extraction rules
   :header-rows: 1

   * - Figure
     - Installed kit
     - Updated kit
     - Ratio
   * - Capacitance of M2, M5 and M7 (fF/um)
     - 0.1845, 0.1716, 0.1470
     - 0.2030, 0.1888, 0.1617
     - 1.100
   * - Signal wire average (fF/um)
     - 0.1733
     - 0.1907
     - 1.100
   * - Clock wire, on M5 (fF/um)
     - 0.1716
     - 0.1888
     - 1.100
   * - Resistance of M1 to M7 and of both averages
     - as in the kit
     - the same
     - 1.000
   * - Vias V1 to V8 (ohm a cut)
     - 17.2 to 6.3
     - the same
     - 1.000
   * - M8 and M9 in the layer RC
     - 0
     - 0
     - 1.000
   * - Rules, capacitance of Metal 1 to 7, any single entry
     -
     -
     - 1.09999 to 1.10001
   * - Rules, Metal 8, 9 and 10, every entry
     -
     -
     - 1.000
   * - Rules, spacing and resistance columns, every metal
     -
     -
     - 1.000

The kit's layer RC sets no value for M8 and M9, so the flow estimates
nothing on them with either kit. The check passed all 145 of its figures.

The check on a bad input
------------------------

``make check-kit-update-rc-bad`` gives the installed kit as the updated
one. The check then failed 46 of its 145 figures with a ratio of 1.000
where 1.10 was due, the placed net's wire capacitance and the routed net's
capacitance among them, and exited with status 1:

.. code-block:: text

   placed net1315 slow wire capacitance, SPEF (fF)             20.8722      20.8722  1.00000  x1.10     FAIL
   routed net1315 total capacitance (fF)                       25.6168      25.6168  1.00000  x1.10     FAIL
   KIT UPDATE RC FAIL: 46 of 145 figures outside their bounds, marked FAIL above, ...

A missing kit file, a broken row of the rules and a net that is not in the
database each stopped the check with status 2 and the file or session
that failed.

What was not checked
--------------------

The partition routes its signals on M2 to M5, so no routed net with M8 or
M9 wiring was measured. M8 and M9 were compared in the layer RC and in
the rules alone. The check ran on the partition only. The top's databases
were not tried.

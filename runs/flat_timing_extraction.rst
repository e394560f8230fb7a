Flat timing and the two extractions
===================================

Flat timing across both levels (``make flat-timing`` and ``make
eco-flat-timing``) reads each level's own extraction from the flow, the
SPEF that the final timing step writes with the layout tool's extractor and
the kit's maximum RC rules at ss, and not the parasitics that sign-off
extracts. On the rank ECO partition that extraction holds 143.4 pF of wire
capacitance against sign-off's 130.0 pF, so the cells drive more load, and
the worst setup slack at ss is +0.253 ns by the flow's extraction against
+0.525 ns by sign-off's. Flat timing is therefore pessimistic by 0.14 to
0.30 ns on the worst ten endpoints of the partition.

``make extraction-compare`` times the rank ECO partition's database with the
same netlist, ss library and functional constraints twice, once with each
SPEF. Its lines on the worst ten endpoints::

    endpoint                               flow  signoff difference  in the worst 10 of
    c2_outranks[4]$_DFF_P_/D              0.253    0.525     +0.272  flow, signoff
    c2_outranks[27]$_DFF_P_/D             0.296    0.566     +0.270  flow, signoff
    c2_outranks[16]$_DFF_P_/D             0.348    0.624     +0.276  flow, signoff
    c2_outranks[25]$_DFF_P_/D             0.383    0.681     +0.298  flow
    c2_shared[88]$_DFF_P_/D               0.385    0.549     +0.164  flow, signoff
    c2_shared[87]$_DFF_P_/D               0.388    0.532     +0.144  flow, signoff
    c2_shared[21]$_DFF_P_/D               0.400    0.547     +0.148  flow, signoff
    c2_shared[22]$_DFF_P_/D               0.427    0.614     +0.187  flow, signoff
    c2_shared[57]$_DFF_P_/D               0.450    0.599     +0.148  flow, signoff
    c2_shared[148]$_DFF_P_/D              0.451    0.636     +0.186  flow, signoff
    c2_shared[58]$_DFF_P_/D               0.482    0.649     +0.166  signoff

On the worst path (``link_data[71]`` to ``c2_outranks[4]``, 41 arcs), 0.259 ns
of the 0.272 ns lie in cell delay and 0.002 ns in wire delay. Its net
``eco06798`` has 45.6 fF in the flow's SPEF (25.0 fF to ground) against
39.6 fF in sign-off's (16.5 fF to ground), with nearly the same resistance,
and its driver takes 0.349 ns against 0.316 ns.

.. list-table::
   :header-rows: 1

   * - Partition database
     - Flow's extraction
     - Sign-off's extraction
   * - rank ECO (release 1.0)
     - +0.253 ns
     - +0.525 ns
   * - release 1.1, first run (not released)
     - +0.247 ns
     - +0.521 ns

The release 1.1 row comes from the same script on the first run's database
and the parasitics of its ``--only`` sign-off (run ``mor_sector_eco2``).
Hold at ff, the shift mode and the top's own extraction were not compared.

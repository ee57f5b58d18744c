RTL check of the top
====================

Release 1.0 listed ``u_prescale.*`` under ``[[retimed]]``, whose reason said
that the rtl check did not pair the elements of prescale's unpacked arrays.
Synthesis did not move those registers, and the netlist carries the RTL's
names for them, so we ran the check again with the entry and without it
(``signoff run signoff/capella_ssd.toml --only rtl``, each with its own
``--out``, on the top's routed netlist of run ``top_margin`` A) and read its
log and the way it names registers on each side.

Cause
-----

One array causes every failing point: ``delay_valid`` in prescale, an
unpacked array of nine valid bits whose element 0 is a continuous assign
and whose elements 1 to 8 are the ``g_delay`` stages. The check reads the
RTL flattened, keeps ``delay_valid`` as one 9-bit wire with element 0 at its
top bit, and names the bits by position. The netlist names element s
``u_prescale.delay_valid[s]``, as the RTL does, and the check looks that
name up on the RTL side, where it means element 8-s. Run without the entry,
it printed::

    FAIL  rtl  5 of 6 items passed
        fail registers: 4281 of 23225 registers' next states differ from the RTL: u_prescale.delay_valid[1], u_prescale.delay_valid[2], u_prescale.delay_valid[3], u_prescale.delay_valid[4], u_prescale.delay_valid[5] and 4276 more
        note: 1 registers of the RTL have no partner: u_prescale.delay_valid[0]
        note: 1 registers of the final netlist have no partner: u_prescale.delay_valid[8]

==========================================  ===============  ================
netlist register                            RTL element      check's result
==========================================  ===============  ================
``u_prescale.delay_valid[1]``               delay_valid[1]   differs
``u_prescale.delay_valid[8]``               delay_valid[8]   no partner
``u_prescale.g_delay[2].data[0]``           same             differs
``u_prescale.u_scaler.product[0][0]``       same             unmatched
``u_prescale.u_scaler.round_biased[0][0]``  same             proved
``u_prescale.g_delay[1].data[0]``           same             proved
==========================================  ===============  ================

The 3,145 registers that differ are seven ``delay_valid`` bits and the
``g_delay`` data, index and token of stages 2, 3, 4, 6, 7 and 8. They pair by
name, but their clock enable is a mispaired ``delay_valid`` bit. The 1,136
unmatched ones are the scaler's product stage, behind ``in_valid``
(element 8). In the check's terms "unmatched" means a register that differs
only through one with no partner. ``round_biased`` and ``round_fraction``
pass because nothing that they read is mispaired. Release 1.0's reason for
the entry was therefore wrong on the cause.

Decision
--------

We did not find a cause in the project. A synthesis that names array bits
as the check's reader does changed the netlist itself (67,549 cells against
67,418, the product rows joined and 3,778 register names changed), and the
RTL is locked. The entry is removed, and ``signoff/pending`` lists
``capella_ssd:rtl:registers`` with a ``tool:`` reason that quotes the lines
above. ``make top-equiv`` stands in. It proves the synthesized top equal to
the RTL and the routed top equal to the synthesized one with every register
paired by name. The top's verdict is OPEN on that row alone.

With the entry in place the check passed (7 of 7, 738 of 77,132 compare
points left to random cycles). With ``u_prescale.delay_valid`` alone listed,
it passed as well (739 of 76,776). We did not keep that narrower entry,
since ``[[retimed]]`` is for registers that synthesis moved.

Reset synchronizer bypass
=========================

The crossing check of the first sign-off run traced ``cfg_rst_n`` into
``u_reg``'s flip-flops in functional mode. The bypass mux of each reset
synchronizer had become, in the synthesized netlist,

::

    OA222x2 _120557_ (.A1(!scan_mode) .A2(cfg_rst_n) .B1(scan_mode) .B2(chain[1]_qn)
                      .C1(cfg_rst_n) .C2(chain[1]_qn))

whose third term keeps the reset pin's arc open when ``scan_mode`` is held at
0. Building the bypass from instantiated kit cells kept an AND into an OR
through synthesis, but the sign-off command builds the RTL alone without the
kit's cells for its coverage and mutant checks, so that version could not
stand.

The synchronizers now have no bypass. With the reset pins held high during
shift, each domain leaves reset two or four edges into the shift, and the
chains never pass through the synchronizers' flops. ``scan_mode`` now holds
every root clock gate open in test mode, which is its only use.

The flow run on this RTL met timing after routing (setup +15.0 ps, hold +6.1
ps in the flow's own timing) and the sign-off's crossing check passed on it
with every reset and handshake crossing in its listed scheme.

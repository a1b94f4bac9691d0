Trunk routing
=============

The first top layouts were made on a placeholder lane of 96 x 67 um with a
hand-made abstract (200 ps of clock insertion at SS), before the lane's own
views existed. The trunk's buffers were placed at their computed points, but
global routing took up to 90 um of trunk wire down to M4, and the eight lane
clock pins spread over 19 to 30 ps, against 25, with arrivals near 400 ps.

The trunk nets were then held to M6 and M7 with a length bound of 1.2 times
their span plus 10 um, and the nets of each split level were matched in
length (the router's own net routing command, in ``tools/hooks/``). The
spread fell to 7.9 ps at SS and 6.3 ps at FF, and the pins' arrival to 308 to
316 ps against the trunk budget of 340.

.. list-table::
   :header-rows: 1

   * - layout
     - trunk layers
     - lane pin spread SS (ps)
     - lane pin arrival SS (ps)
   * - placeholder lane, no routing rule
     - M4 to M7
     - 19 to 30
     - about 400
   * - placeholder lane, trunk held to M6 and M7
     - M6, M7
     - 7.9
     - 308 to 316

Extraction gave the 0.16 um trunk wires about 4.3 ohm/um, not the 2.4 ohm/um
that scaling the minimum width predicts, so the late-derated arrival (334 ps)
left little room under 340 ps on the placeholder.

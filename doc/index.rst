Heron-BMRX
==========

Heron-BMRX is the burst-mode upstream receiver for eight subcarriers of a
coherent point-to-multipoint hub, built in ASAP7 at 1.0625 GHz as eight
hardened lanes and a common top with eight SRAMs.

- `Specification <specification.rst>`_: data flow, clocks, resets, crossings,
  leaf store, test, area, power and the targets
- `Interface <interface.rst>`_: ports, word formats, register map and the
  rules at every port
- `Lane <lane.rst>`_: the lane's units, formats and burst phases
- `Lane back end <lane_backend.rst>`_: equalizer, LMS update, carrier recovery
  and slicer
- `Top <top.rst>`_: grant ingress, scheduler, leaf stores, clock and reset
  control
- `Floorplan <floorplan.rst>`_: outline, macro and pin placement, power grid
  and trunk geometry
- `Integration <integration.rst>`_: notes for the chip team and the hand-off
  views
- `Hand-off views <views.rst>`_: what ``make views`` writes for each level,
  and its check
- `Releases <release.rst>`_: what releases 1.1 and 1.0 hold, their figures, what is
  open and how to rebuild it
- `Design review <design_review.rst>`_: review findings, fixes and the tests
  that cover them

units-1: registers by unit on the placement of grid-1
=====================================================

``make unit-image UNIT_ODB=.../3_place.odb`` on the placement of grid-1 (the frozen netlist of
place-13, core M5 straps at 10.8 um, ``PLACE_DENSITY`` 0.68). Synthesis is flat, so only the
registers keep their unit's name, and the picture colours registers alone. The counts are the
script's::

    dispatch and booking buffer 3,074   scoreboard 1,056   slice 0 calendar 3,172
    slice 1 calendar 3,172   row copies 640   replay queues 4,933   issue side 923   other 437

.. image:: units-1.png

Against the floorplan of the specification (Size and floorplan, Placement):

- The booking buffer lies in the north middle and runs down to the macro row, where the scoreboard
  was planned. The scoreboard sits east of it in the middle band.
- Slice 0 fills the north-west corner and slice 1 the south-west, while the plan puts the slices in
  the west and east halves of the middle band. Slice 1's calendar is thus about 100 um from its
  replay queue and its two queue macros in the east half.
- The replay queues take the whole south-east quarter, and the north-east corner is empty, as in
  place-13.
- The row copies sit in small groups beside each calendar, as planned.

The slice loop and the booking answer run between the calendars and the booking buffer. The
booking buffer's queue head lies between the two slices, and slice 1's paths to it cross the empty
centre. Region guides for the slices and the scoreboard, as the plan places them, would be the next
placement trial. It was not run here.

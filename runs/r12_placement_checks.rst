Run r12: the placement checks on bad inputs
===========================================

``flow/check_floorplan.py`` was run on a copy of the slice's globally placed
DEF (r09) in which the pin of ``sreq_valid`` was moved from the north edge to
the south edge (``FIXED ( 153 57761 ) N`` became ``FIXED ( 153 19 ) S``). The
copy was made under ``build/`` only. The check failed as it should, with exit
status 1:

::

    FAIL pin side sreq_valid..sret_credit: 234 pins on the top edge
    FAIL dsv_slice: 1 checks failed

On the unchanged DEF every check passed. A missing DEF also fails:

::

    FAIL input: [Errno 2] No such file or directory: 'build/dsv_slice/none.def'

The keep-out check first counted cells of the globally placed DEF that stand
over the banks, which global placement allows before legalization. It now
checks that no row reaches into a macro's keep-out, and checks the cells as
well once every cell stands on a row, as after detailed placement (0 cells
inside a keep-out in ``placed.def``).

The check that ``place-slice`` runs on the globally placed slice
(``flow/check_placed.tcl`` for unconstrained endpoints, constraints that match
nothing, open supply pins and illegal macros) was also run once on a bad input:
a copy of the functional constraints with one port name misspelled
(``sreq_validd``) and the output delays given to ``sidle`` alone. It failed on
both, naming the port that was not found and the 175 outputs without an output
delay.

On the constraints as committed it reports no warning, no open supply pin and
no illegal macro (``illegal macros: 0 of 5``).

ocmulgee-sdfec verification
===========================

The stage is verified against the Python model in ``model/``, which follows the
specification bit for bit. The model writes the stimulus and the expected
output of each testbench run into ``tests/cases/``, and the testbench drives
the first and compares every cycle of the second.

Vector files
------------

``tests/cases/NAME.stim`` holds one line for each event, in order:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``# text``
     - comment
   * - ``I v s DATA``
     - one ``clk`` cycle: ``in_valid = v``, ``in_sob = s``, ``in_data`` = 32 hex digits
   * - ``W ar br ad bd pk cl``
     - start a ring frame with ``write = 1`` and these field values (decimal)
   * - ``R SS``
     - start a ring frame with ``write = 0`` and ``clear = 1``; the captured status bits 5:0 must equal those of the hex byte ``SS``
   * - ``X n``
     - drive ``rst_n`` low for ``n`` cycles from the next ``I`` line on

The ``I`` lines are numbered from 0, and line ``n`` is driven in testbench cycle
``n``. A ``W`` or ``R`` line starts its ring frame in the cycle of the next
``I`` line and runs beside the stream. The generator places ``W`` and ``R``
only where no block is pending and no status event can happen in the next
2,000 cycles, so the outcome does not depend on the ring's crossing delay.

``X n`` holds ``rst_n`` low during ``I`` lines ``i`` to ``i + n - 1``, where
``i`` is the next ``I`` line, and ``n`` is at least 60. The core takes input
again from line ``i + n + 2``, after its synchronizer, and every output is 0
from line ``i + 1``. Reset clears the status and sets the configuration to its
reset values.

``tests/cases/NAME.expect`` holds one line ``n s DATA`` for each cycle ``n`` in
which ``out_valid`` is high, with ``out_sob = s``. In every other cycle
``out_valid``, ``out_sob`` and ``out_data`` must be 0.

Each generated file starts with a comment that names its generator,
``model/gen_vectors.py``. The files are committed with the generator and are
never edited by hand.

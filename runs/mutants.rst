Mutants
=======

``signoff run signoff/okabena_dtx.toml --only design,bench,coverage,mutants``
on the frozen RTL caught 27 of 30 mutants over all modules (bar 26) and 15 of
20 in control logic (bar 14), with 100% of lines and branches covered.
A trial run of 60 resets at random points in bursts and gaps, with read-back of
every lane copy right before and after each reset, caught mutants that the bench
already catches and none of the eight survivors, so it was not added.
No output can see the survivors, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 8 35 57

   * - Mutant
     - Place
     - Why no output sees it
   * - 30
     - Reset value of the peaking amplitude line's write row, 16 for 0
     - The line is circular and read relative to its write row, and reset clears every row flag.
   * - 33
     - Chip enable of a peaking table stuck at 1
     - It adds reads only; every stage that uses a read word is enabled by a valid that implies a real read.
   * - 36
     - Bit 4 of a row select of the peaking phase line stuck at 0
     - It matters only for a select of 28, and the line has 17 rows.
   * - 90
     - Address register gate of a main table stuck open
     - Extra loads of the address and fraction happen only where nothing reads them.
   * - 93
     - Bypass of the main amplitude line stuck off
     - At delay 0 the line reads the row written on the previous edge, which equals the bypass.
   * - 96
     - A split stage gate not forced open in reset
     - The stage holds only data, which every valid sample reloads before use.
   * - 97
     - Reset value of a peaking table's read-capture valid
     - It causes one extra capture after reset, which only a table read, loading its own word, would expose.
   * - 107
     - A peaking amplitude row's data gate not forced open in reset
     - The row's flags are still cleared, and a flag is set only on an edge that also writes the data.

Cell count against the register count
=====================================

The data register count is the main size parameter (16 to 48, planned 48). We
synthesized the RTL of commit a22248b at three values with the project's
synthesis script (slow library, technology LEF, registers kept), and placed
the planned value through the flow.

.. list-table::
   :header-rows: 1

   * - ``NUM_DATA_REGS``
     - synthesized cells (macros included)
     - registers
     - cell area, um2 (macros included)
     - placed cells
   * - 16
     - 56,775
     - 7,857
     - 2,377,839
     - not placed
   * - 32
     - 71,792
     - 8,497
     - 2,546,096
     - not placed
   * - 48
     - 87,166
     - 9,137
     - 2,722,618
     - 103,836

Each register adds about 950 synthesized cells, most of them in the 14 read
multiplexers. The placed count at 48 comes from the first
full-size placement of an earlier snapshot of the same RTL, and includes the scan-enable buffer tree
(1,899 buffers) and placement repair. Since 48 is the top of the accepted
range and still lies below the planned 110,000 placed cells, the design keeps
48 registers. Later runs in this folder give the current placed count.

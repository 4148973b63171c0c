Top AXI port inputs registered
==============================

The top's first placement (partitions as stub abstracts, SS corner, ideal clocks) missed
setup by 173 ps on 124 endpoints, all in the AXI read port::

  m_axi_rid -> orphan and outstanding lookup -> fill_valid     slack -173.1 ps
  m_axi_arready -> AR register enables, read-address queue     slack -126 ps

The ``m_axi_*`` inputs arrive 500 ps after the edge (the specification's budget for the
far memory fabric), which leaves about 350 ps for logic. We now register the R channel
straight into flops and look up the orphan and outstanding bits in the next cycle. The fill
bus needed a second register after that lookup, because with one stage ``fill_valid``
reached the partition pins at 928 to 1,059 ps. ARREADY now only loads the AR register
from the registered queue and moves its flags.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS / TNS (ps)
     - -173.1 / -7,645
     - +78.6 / 0
   * - hold WNS (ps)
     - +10.5
     - +9.7
   * - top flops
     - 710
     - 1,034

The cost is two cycles from the R beat to the fill bus, so a bank sees the fabric's
latency plus three cycles. Synthesis had also merged the five per-partition reset
registers into one; the top's synthesis script now keeps them apart, and each placed
register sits within about 10 um of its partition's ``rst_n`` pin.

The boundary paths were not timed in this run, because the partitions were stubs.

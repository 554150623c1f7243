Runs
====

One row for each run that decided something, failed ones included. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, in ps. A record of
each run follows the table in its own file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record

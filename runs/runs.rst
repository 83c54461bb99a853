Runs
====

Each row is a run at full size. WNS, TNS and hold are at the slow corner (hold also at the fast corner where
routed), in ps; area is the placed cell and macro area in um2. Records of the runs that decided something are
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - placement
     - -271.8
     - -173,902
     - 
     - 0
     - 
     - 
     - r01_placement_repair
   * - 2
     - route, GDS
     - +19.1
     - 0
     - +18.0 (SS), +6.4 (FF)
     - 0
     - 0
     - 23,243
     - r01_placement_repair

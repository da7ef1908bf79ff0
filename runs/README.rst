=================
Zumbrota-LBP Runs
=================

.. ============================================================================
.. README.rst : table of flow and sign-off runs
.. ============================================================================

Every run that decided something is listed below, failed runs too, with the stage it reached and its figures. Slack
is at SS with 5% OCV and the uncertainties of the specification. A record of each run that decided something stands
beside this file under the run's name.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - none yet
     -
     -
     -
     -
     -
     -
     -
     -
     -

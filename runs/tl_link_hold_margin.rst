=====================================
Hold margin of the partition's tree
=====================================

The partition of commit 9d656c9 (18,347 cells after synthesis) was taken
from placement through the clock tree and global route with the stage
scripts of that time, 4 threads, first with a hold margin of 10 ps at FF.
The clock tree stage then inserted more hold buffers than the netlist has
flip-flops on its chains, and global routing stopped with overflow after 50
rounds:

.. code-block:: text

   [INFO RSZ-0046] Found 2398 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3788 hold buffers.
   M4              221834         80655           36.36%             1 /  0 / 182
   Total           937838        338863           36.13%             2 /  5 / 201
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,788 buffers, 1,892 ended on the SI pin of a scan register and 363
on a D pin (a count of the loads of every ``hold*`` cell in the tree
stage's database). A chain stitched by location joins neighbouring
registers QN to SI with no cell between them, so each link had a few
picoseconds of slack, and the 10 ps margin turned nearly every link into a
repair of one or two buffers. The D pins are mostly the first registers of
the input ports, whose hold budget counts from the mean clock arrival.

The margin at FF is now 0 after the tree and at global route, since
sign-off's hold uncertainty of 8 ps is already in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition, commit 9d656c9
     - Hold margin 10 ps
     - Hold margin 0
   * - Endpoints repaired after the tree
     - 2,398
     - 961
   * - Hold buffers
     - 3,788
     - 1,513
   * - Cell area after the tree
     - 5,396 um2, 60%
     - 5,230 um2, 58%
   * - Setup, hold after the tree (estimated)
     - +20.4 ps, +6.1 ps
     - +19.0 ps, -2.2 ps
   * - Global route overflow
     - 201 after 50 rounds (stopped)
     - 0
   * - Setup, hold after repair at global route
     - not reached
     - -42.0 ps, -9.3 ps

The setup miss at global route is one path into ``u_tx_fifo.in_data[91]/SI``
through the hold buffers of its scan link, timed in ``func`` at 909 ps.
``scan_en`` is 0 in that mode, so SI is never captured; the functional
constraints now take the setup of every SI pin out of ``func`` and leave
its hold in (constraints document, section Exceptions). The hold repair at
global route found 541 endpoints and inserted only 10 buffers
(``RSZ-0066``), leaving -9.3 ps on input-port registers of ``u_tx_fifo``
for the repair on the routed database.

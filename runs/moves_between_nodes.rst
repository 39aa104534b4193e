Moves between nodes in the RTL
==============================

The second review's case 5 (a cluster sent to a full node is lost) is now
fixed in the RTL, as the specification's section on moves between nodes and
the plan's last section describe. The top's reservation unit sends a request
to the destination node and answers the slice only once the destination's
answer comes back, and the slice keeps the cluster, parked in its
finished-cluster place, until then. The testbench runs nodes, node_resets and
node_races were written from the specification at the same time, by an
engineer who did not write the RTL, with the testbench playing the other node.

What changed
------------

.. list-table::
   :header-rows: 1

   * - level
     - units
     - commit
   * - top
     - ``cab_reservation`` (requesters, live reservations, the four one-flit
       kinds, release packets), ``cab_rehome_top``, ``cab_crossbar``,
       ``cab_transit_buffer``, ``cab_router_link``, ``cab_regs`` (``NODE``)
     - ec6f108
   * - slice
     - ``cab_scatter`` (copy, parked places, latched answer),
       ``cab_slice_rehome`` and ``cab_entry_state`` (release packet)
     - 1eebe43
   * - slice
     - ``cab_ingress`` (an empty record to a taken entry is dropped)
     - b10639e

The slice's pins did not change, and the top's ports did not change.

The fault that the new runs found
---------------------------------

The first full bench on the new RTL passed 15 of 16 items. node_races failed
at cycle 18,433 on a request that carried an empty record as atom 0::

   unexpected packet on rtr_out_ (kind 1, atom 0 id a61f65)

In the step before a move from node 9 landed in slice 3 (entries 404 to 406),
the integrator had sent empty records to those entries, which the
reservation had taken. A slice marks taken entries as in a cluster from the
grant on, so ingress wrote the empty records and marked the entries loaded.
When the packet landed, the cluster was complete at once, ran on the empty
records, found itself outside the node and asked the router again. The
request then timed out, and stray results of kind home followed.

The specification's list of loads sent a taken entry with an empty record to
its last case (passed on as a result of kind home), while the message model
keeps a taken entry unchanged. We made the specification say what the model
says: an empty record to an entry that is in a cluster or taken is dropped,
with no result, and the arrived cluster waits for its own atoms in the next
step. Ingress now drops such a record (b10639e), and every bench item passes.

.. list-table::
   :header-rows: 1

   * - run
     - before the fix
     - after
   * - sign-off bench items (``--only design,bench``, working tree)
     - 15 of 16
     - 16 of 16
   * - ``bench_clusters_per_kcycle`` (workload, rehoming off)
     - 222
     - 222
   * - ``bench_rehome_clusters_per_kcycle`` (nodes run, parked cluster,
       rehoming on, with fill and drain)
     - 205
     - 205

Other checks that ran
---------------------

* Rehoming unit test of the top: 21 cases pass in Verilator and in the
  four-state simulator; 11 mutants of the new logic, made by hand on copies,
  were each caught.
* Slice unit test: seven cases (basic, stall, rehome, workload, router, park,
  release) pass in both simulators with one lane and two; nine changed
  copies of the RTL were each caught.
* Message models (``make model``): rehome_messages with the other node's
  cluster granted before it is sent (9.6 M states), node_moves (28.1 M
  states), and the allocation model all pass, and every rule's failing
  variant finds its counterexample.
* Synthesis: the top's own logic grew from 70,447 to 77,761 cells (plan:
  about 4,500 more), with 1,572 more registers; the slice from 99,786 to
  99,912 cells.

Not run here: the cases' runs under the netlists, coverage and mutants, which
the whole sign-off runs of each level carry.

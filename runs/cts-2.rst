Clock tree 2: the re-timed RTL
====================================

With the trunk at 400 um and a buffer distance of 200 um, the tree for the re-timed RTL came out as
follows at the slow corner (estimated wires, functional mode):

.. code-block:: text

   clock trunk: 6 buffers
   group arrivals before balancing: 3.532 3.062 3.457 3.357 ns
   group arrivals after balancing: 3.532 3.570 3.457 3.509 ns

The means are 0.6 ns below the first tree's, but group 0 still ends at the 3.5 ns limit. The
balancing buffers on group 1 overshot by 40 ps, and group 2 stayed 75 ps early because a step
rounded down to no buffer, which the next run rounds to the nearest count. Legalization after the
tree raised the wire length by 10% (3,771,856 to 4,137,950 um), since the fenced regions sit at 70%
and the tree's buffers had to push cells aside.

The run stopped when the bank branch was built:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The bank clock pins had been reconnected through the database while the estimator held parasitics
for the group 0 net. The parasitics are now estimated again right after the reconnection.

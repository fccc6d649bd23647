Global placement divergence
===========================

A placement of the two-lane design with ``GPL_ROUTABILITY_DRIVEN = 0`` (RTL
7e726e5, density 0.45) stopped in global placement::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The same scripts with routability-driven placement (the flow's default) had
placed the two-lane design (first_placement_l2), with 100 routability
iterations. The setting was taken out of ``flow/config.mk`` and placement
runs routability-driven again.

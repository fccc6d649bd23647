Global placement divergence
===========================

One placement of the two-lane design, on the RTL working copy between
commits 7e726e5 and c57661d at density 0.45, stopped in global placement
after its routability stage had started::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

``GPL_ROUTABILITY_DRIVEN = 0`` was then set in ``flow/config.mk``, and taken
out again before any run with it finished, to keep the flow's default. The placements of commit c57661d from clean
clones (``make ci``, twice, with identical figures) ran the flow's default,
never entered the routability stage and finished, so the divergence has not
come back. Its cause was not found. The density and the routability stage are
the first things to look at if it does.

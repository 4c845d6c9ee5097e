=========
Scone-KDT
=========

Scone-KDT is an incremental k-d tree engine for nearest-neighbour and radius
queries over up to 1,024 six-dimensional points, hardened as one flat ASAP7
block at 1.25 GHz (the 1.125 GHz grade up to release 1.1).

* `Scone-KDT specification <specification.html>`_
* `Scone-KDT interface <interface.html>`_
* `Scone-KDT integration notes <integration.html>`_
* `Scone-KDT design review <design_review.html>`_

# ECO rounds on the routed database: read the sign-off parasitics, repair, place and route the changed nets incrementally.

grt-trial: global routing of the partition
==========================================

A trial global route of the partition at a placement density of 0.68 left 8% of the area over
its routing capacity (up to 155%). The density was lowered to 0.60; 2,764 gcell edges in the
partition and 107 at the top are still over the adjusted capacity, all with free tracks. This was
a trial only and is not part of ``make flow``. Slack before any repair after global routing was
about -980 ps in the partition and -233 ps at the top, so the routed stages will need repair and
probably more RTL work on the partition's paths.

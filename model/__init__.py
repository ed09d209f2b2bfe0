"""Reference model of the feed merger and its inflate partitions."""

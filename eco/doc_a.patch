--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -429,12 +429,15 @@
 An owner receives RECALL_S or RECALL_I, every other listed core INV.
 
 Allocation and victims. A request that needs an entry takes a free way that is
-not disabled. When no such way is free, victim choice takes the pseudo-LRU way
-among those that are not busy, not disabled and not the requested line's, and
-the victim's whole chain is evicted through the bank's eviction entry (number
-16b+15 for bank b). The pseudo-LRU is the binary tree of 15 bits over the 16
-ways, updated on every hit and allocation so that each node on the way's path
-points away from it. The request then waits in its own entry for that eviction.
+not disabled. When no such way is free, victim choice takes one of the
+candidates, which are the ways that are not busy, not disabled and not the
+requested line's, and the victim's whole chain is evicted through the bank's
+eviction entry (number 16b+15 for bank b). The victim is the pseudo-LRU way
+among the unchained candidates, or among all candidates when every candidate is
+chained (see Chained ways below). The pseudo-LRU is the binary tree of 15 bits
+over the 16 ways, updated on every hit and allocation so that each node on the
+way's path points away from it. The request then waits in its own entry for
+that eviction.
 The eviction's final update frees the victim's entries and then decides the
 waiting request in the same pass as if it had just arrived, so a line that
 another request allocated meanwhile is never allocated twice. If every
@@ -446,6 +449,15 @@
 the tracker takes the DONE of one of that bank's final updates or the message
 of its EVDONE pass, and when it sends the end of one of its writebacks.
 
+Chained ways. A way is chained when its entry belongs to a line that has more
+than one entry in the set. The replacement word holds one chained flag for each
+way. Every pass on a line rewrites the flags of that line's entries and clears
+the flag of each way that it frees, so a line that loses an entry to an
+uncorrectable error keeps its other entries flagged until its next pass. The
+pseudo-LRU way among a group of ways is found by walking the tree from its root
+and following each node's pointer, except that the walk takes the other half
+wherever the half pointed to holds no way of the group.
+
 Grouped grants. When a read transaction (a miss or a recall for RDS) ends, its
 final update also grants up to three more waiting RDS requests for that line,
 the oldest ones, in one write, with entries added for new segments where free

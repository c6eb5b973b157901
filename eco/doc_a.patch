--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -465,15 +465,17 @@
 An owner receives RECALL_S or RECALL_I, every other listed core INV.
 
 Allocation and victims. A request that needs an entry takes a free way that is
-not disabled. When no such way is free, victim choice takes the pseudo-LRU way
-among those that are not busy, not disabled and not the requested line's, and
-the victim's whole chain is evicted through the bank's eviction entry (number
-16b+15 for bank b). The pseudo-LRU is the binary tree of 15 bits over the 16
-ways, updated on every hit and allocation so that each node on the way's path
-points away from it. The pseudo-LRU way among a group of ways is found by
-walking the tree from its root and following each node's pointer, except that
-the walk takes the other half wherever the half pointed to holds no way of the
-group. The request then waits in its own entry for that eviction.
+not disabled. When no such way is free, victim choice takes one of the
+candidates, which are the ways that are not busy, not disabled and not the
+requested line's, and the victim's whole chain is evicted through the bank's
+eviction entry (number 16b+15 for bank b). The victim is the pseudo-LRU way
+among the unchained candidates, or among all candidates when every candidate is
+chained (see Chained ways below). The pseudo-LRU is the binary tree of 15 bits
+over the 16 ways, updated on every hit and allocation so that each node on the
+way's path points away from it. The pseudo-LRU way among a group of ways is
+found by walking the tree from its root and following each node's pointer,
+except that the walk takes the other half wherever the half pointed to holds no
+way of the group. The request then waits in its own entry for that eviction.
 The eviction's final update frees the victim's entries and then decides the
 waiting request in the same pass as if it had just arrived, so a line that
 another request allocated meanwhile is never allocated twice. If every
@@ -482,6 +484,12 @@
 in which every way is disabled or holds the requested line has no candidate
 that could ever come free, so such a request is answered RETRY instead.
 
+Chained ways. A way is chained when its entry belongs to a line that has more
+than one entry in the set. The replacement word holds one chained flag for each
+way. Every pass on a line rewrites the flags of that line's entries and clears
+the flag of each way that it frees, so a line that loses an entry to an
+uncorrectable error keeps its other entries flagged until its next pass.
+
 Requests waiting for the bank. The requests waiting for one bank form one list
 in the order in which the tracker took their WAIT messages. Only the head of
 the list is replayed. A replay that is told to wait again, or that finds its

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -480,6 +480,15 @@
 in which every way is disabled or holds the requested line has no candidate
 that could ever come free, so such a request is answered RETRY instead.
 
+Chained ways. A way is chained when its entry belongs to a line that has more
+than one entry in the set. The replacement word holds one chained flag for each
+way. Every pass on a line rewrites the flags of that line's entries and clears
+the flag of each way that it frees, so a line that loses an entry to an
+uncorrectable error keeps its other entries flagged until its next pass. The
+pseudo-LRU way among a group of ways is found by walking the tree from its root
+and following each node's pointer, except that the walk takes the other half
+wherever the half pointed to holds no way of the group.
+
 Requests waiting for the bank. The requests waiting for one bank form one list
 in the order in which the tracker took their WAIT messages. Only the head of
 the list is replayed. A replay that is told to wait again, or that finds its

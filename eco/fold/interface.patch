--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -187,19 +187,96 @@
 Fields of the address
 ~~~~~~~~~~~~~~~~~~~~~
 
+Every field is taken from the folded address ``pc_fold[20:2]``, which the block
+forms from ``req_pc`` between the port and the request register. Bits 8:2 pass
+unchanged. Bits 45:21 are XORed onto bits 20:9 in groups of 12, so bit ``j`` of
+45:21 lands on fold bit ``(j - 21) mod 12``, which is
+``pc_fold[9 + (j - 21) mod 12]``. Bits 1:0 are not read.
+
+.. list-table:: Folded address bits 20:9
+   :header-rows: 1
+
+   * - Fold bit
+     - ``pc_fold`` bit
+     - XOR of
+   * - 0
+     - 9
+     - ``req_pc[9]``, ``req_pc[21]``, ``req_pc[33]``, ``req_pc[45]``
+   * - 1
+     - 10
+     - ``req_pc[10]``, ``req_pc[22]``, ``req_pc[34]``
+   * - 2
+     - 11
+     - ``req_pc[11]``, ``req_pc[23]``, ``req_pc[35]``
+   * - 3
+     - 12
+     - ``req_pc[12]``, ``req_pc[24]``, ``req_pc[36]``
+   * - 4
+     - 13
+     - ``req_pc[13]``, ``req_pc[25]``, ``req_pc[37]``
+   * - 5
+     - 14
+     - ``req_pc[14]``, ``req_pc[26]``, ``req_pc[38]``
+   * - 6
+     - 15
+     - ``req_pc[15]``, ``req_pc[27]``, ``req_pc[39]``
+   * - 7
+     - 16
+     - ``req_pc[16]``, ``req_pc[28]``, ``req_pc[40]``
+   * - 8
+     - 17
+     - ``req_pc[17]``, ``req_pc[29]``, ``req_pc[41]``
+   * - 9
+     - 18
+     - ``req_pc[18]``, ``req_pc[30]``, ``req_pc[42]``
+   * - 10
+     - 19
+     - ``req_pc[19]``, ``req_pc[31]``, ``req_pc[43]``
+   * - 11
+     - 20
+     - ``req_pc[20]``, ``req_pc[32]``, ``req_pc[44]``
+
 .. list-table::
    :header-rows: 1
 
    * - Name
      - Definition
    * - set
-     - ``req_pc[8:2]``
+     - ``pc_fold[8:2]``, which equals ``req_pc[8:2]``
    * - tag
-     - ``req_pc[20:9]``
+     - ``pc_fold[20:9]``
    * - base index
-     - ``req_pc[9:2] ^ req_pc[17:10]``
+     - ``pc_fold[9:2] ^ pc_fold[17:10]``
    * - path bits
-     - ``req_pc[5:2] ^ req_pc[9:6]`` (4 bits)
+     - ``pc_fold[5:2] ^ pc_fold[9:6]`` (4 bits)
+
+The fold has no register of its own. The request register holds
+``pc_fold[20:2]`` in place of ``req_pc[20:2]``, so every field sees the fold:
+
+- the set keeps ``req_pc[8:2]``, because the fold leaves bits 8:2 alone;
+- the tag is ``req_pc[20:9]`` XOR ``req_pc[32:21]``, ``req_pc[44:33]`` and
+  ``req_pc[45]`` on its bit 0, which is the purpose of the fold;
+- the base index sees fold bits 0 to 8, and the path bits see fold bit 0.
+
+Two addresses alias exactly when their ``pc_fold[20:2]`` are equal. Two
+addresses that differ in exactly one of bits 45:21 differ in exactly one fold
+bit, so their tags differ and neither can hit the other's entry. Where that
+fold bit is one of 0 to 8 (bits 21 to 29, 33 to 41 and 45), their base index
+differs too, so they also read other weight rows. Bits 30 to 32 and 42 to 44
+land on fold bits 9 to 11, which only the tag sees. Nothing relies on the rows.
+
+Two addresses that the fold maps to one folded address get one set, one tag,
+one base index and one set of path bits, so the block takes them for one
+branch. Two that differ only in bits 21 and 33, which both land on fold bit 0,
+are one example. The one looked up after the other has been trained hits the
+other's entry and is predicted with the other's target. Its resolve then
+trains as for any branch of that tag (see Training rule), and a mispredict
+allocates it an entry of its own with the same tag.
+
+The fold also makes aliases that release 1.0 did not have. An address and the
+same address with bits 9 and 21 both flipped have one folded address, where
+1.0 gave them different tags. In 1.0 every pair that differed only in bits
+45:21 aliased.
 
 History and index hash
 ~~~~~~~~~~~~~~~~~~~~~~

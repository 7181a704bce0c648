--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1223,13 +1223,13 @@
    * - ``u_config_ring (ring_clk)``
      - ``u_config_word_gate``
      - config_word
-     - 45
+     - 46
      - update
      - ring registers
    * - ``u_config_ring (ring_clk)``
      - ``u_transfer_word_gate``
      - transfer_word
-     - 45
+     - 46
      - config_start, with no reset term
      - ring registers
    * - ``u_config_ring (ring_clk)``
@@ -1239,9 +1239,9 @@
      - status_req and status_ack_sync
      - ring registers
 
-The 62 bank gates hold 2935 register bits. This table gives release 1.1.
-Release 1.2 adds bit 45 to ``config_word`` and ``transfer_word``, 46 bits
-each, and 2937 bits in all. While no beat arrives, no
+The 62 bank gates hold 2937 register bits. This table gives release 1.2.
+Release 1.1 has 45 bits in ``config_word`` and ``transfer_word``, and 2935
+in all. While no beat arrives, no
 burst is in the back end, no report waits and the ring's pins are quiet,
 every bank gate is closed but seven. ``u_context_even_gate``,
 ``u_context_odd_gate`` and the two gates of ``u_power`` open once and

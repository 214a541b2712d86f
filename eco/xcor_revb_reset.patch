# ----------------------------------------------------------------------------
# xcor_revb_reset.patch  Revision B identifier in the four-state reset bench
# ----------------------------------------------------------------------------

--- a/tests/reset/xcor_reset_tb.sv
+++ b/tests/reset/xcor_reset_tb.sv
@@ -202,7 +202,7 @@
     logic [31:0] expected;
     for (int i = 0; i < REGISTER_COUNT; i++) begin
       ahb_read(register_addr[i], value);
-      expected = (register_addr[i] == ID) ? 32'h5843_0001 : 32'h0;
+      expected = (register_addr[i] == ID) ? 32'h5843_0002 : 32'h0;
       if (unknown(value)) begin
         fail($sformatf("register %h reads %h", register_addr[i], value));
       end else if (compare && value !== expected) begin

--- a/rtl/layer/dcb_video_writer.sv
+++ b/rtl/layer/dcb_video_writer.sv
@@ -94,7 +94,7 @@
 
   // close the line at TLAST and flag it when short
   assign line_end = take && head_last && header_enable && (first_beat || (tracking && stream_line == header_line));
-  assign count_after = write ? {1'b0, write_addr} + 11'd1 : written;
+  assign count_after = write_valid ? {1'b0, write_addr} + 11'd1 : written;
   assign short_event = line_end && room && count_after < header_words;
 
   // open the input after the first header

// $isunknown on known expressions of several widths; every line must print 0
module isunknown_width;

  logic [1:0]  status = 2'b00;
  logic [1:0]  index = 2'b00;
  logic [31:0] data = 32'h0006_000a;
  logic [35:0] word = 36'h1;

  initial begin
    #1;
    $display("36-bit beat {status, index, data}  %b", $isunknown({status, index, data}));
    $display("36-bit variable                    %b", $isunknown(word));
    $display("36-bit expression word | 0         %b", $isunknown(word | 36'h0));
    $display("32-bit data                        %b", $isunknown(data));
    $display("34-bit {index, data}               %b", $isunknown({index, data}));
    $display("2-bit ~status                      %b", $isunknown(~status));
    $display("64-bit {data, data}                %b", $isunknown({data, data}));
  end

endmodule

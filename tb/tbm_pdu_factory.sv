// RLC PDUs with headers of each kind
class tbm_pdu_factory;
  int next_sn;

  // header layouts used by the tests
  typedef enum int {
    FORMAT_TM,
    FORMAT_UM_COMPLETE,
    FORMAT_UM6,
    FORMAT_UM12,
    FORMAT_AMD12,
    FORMAT_AMD18,
    FORMAT_AMC
  } format_e;

  function tbm_model_pkg::tbm_pdu make(int ue, int lane, int channel, format_e format, int length, int si = 0);
    tbm_model_pkg::tbm_pdu pdu = new();
    int sn = next_sn++;
    pdu.ue = ue;
    pdu.lane = lane;
    pdu.channel = channel;
    for (int i = 0; i < length; i++) begin
      pdu.data.push_back(8'($urandom));
    end
    case (format)
      FORMAT_TM: begin
        pdu.kind = tbm_pkg::KIND_TM;
      end
      FORMAT_UM_COMPLETE: begin
        pdu.kind = tbm_pkg::KIND_UM;
        pdu.data[0] = 8'h00;
      end
      FORMAT_UM6: begin
        pdu.kind = tbm_pkg::KIND_UM;
        pdu.data[0] = {si[1:0], sn[5:0]};
      end
      FORMAT_UM12: begin
        pdu.kind = tbm_pkg::KIND_UM;
        pdu.data[0] = {si[1:0], 2'b00, sn[11:8]};
        if (length > 1) begin
          pdu.data[1] = sn[7:0];
        end
      end
      FORMAT_AMD12: begin
        pdu.kind = tbm_pkg::KIND_AMD;
        pdu.data[0] = {1'b1, 1'b0, si[1:0], sn[11:8]};
        if (length > 1) begin
          pdu.data[1] = sn[7:0];
        end
      end
      FORMAT_AMD18: begin
        pdu.kind = tbm_pkg::KIND_AMD;
        pdu.data[0] = {1'b1, 1'b1, si[1:0], 2'b00, sn[17:16]};
        if (length > 2) begin
          pdu.data[1] = sn[15:8];
          pdu.data[2] = sn[7:0];
        end
      end
      default: begin
        pdu.kind = tbm_pkg::KIND_AMC;
        pdu.data[0] = {1'b0, 3'b000, pdu.data[0][3:0]};
      end
    endcase
    return pdu;
  endfunction

  // any header kind, with segment bits where the format has them
  bit avoid_um_complete;

  function tbm_model_pkg::tbm_pdu make_random(int ue, int lane, int channel, int length);
    format_e format = format_e'($urandom_range(0, 6));
    int si = $urandom_range(0, 3);
    if (avoid_um_complete && format == FORMAT_UM_COMPLETE) begin
      format = FORMAT_UM6;
    end
    if (format == FORMAT_UM6 || format == FORMAT_UM12) begin
      si = $urandom_range(1, 3);
    end
    return make(ue, lane, channel, format, length, si);
  endfunction
endclass

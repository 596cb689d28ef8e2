// ----------------------------------------------------------------------------
// roc_label_closure.sv  Components of the labels joined by a column
// ----------------------------------------------------------------------------
module roc_label_closure #(
  parameter int ACC_COUNT = 16
) (
  input  logic [ACC_COUNT*ACC_COUNT-1:0] graph,
  input  logic [ACC_COUNT-1:0]           touched,
  output logic [ACC_COUNT*5-1:0]         lowest_label,
  output logic [ACC_COUNT-1:0]           lowest,
  output logic [ACC_COUNT-1:0]           component_touched
);

  // Transitive closure of the symmetric graph by Warshall's steps, one label
  // as a middle at a time. Only the upper triangle is kept.
  logic [ACC_COUNT-1:0] joined [ACC_COUNT];

  function automatic logic linked(input logic [ACC_COUNT-1:0] matrix [ACC_COUNT], input int first, input int second);
    if (first == second) begin
      return 1'b1;
    end else if (first < second) begin
      return matrix[first][second];
    end else begin
      return matrix[second][first];
    end
  endfunction

  always_comb begin
    for (int row = 0; row < ACC_COUNT; row++) begin
      for (int column = 0; column < ACC_COUNT; column++) begin
        joined[row][column] = (row < column) && (graph[row*ACC_COUNT + column] || graph[column*ACC_COUNT + row]);
      end
    end
    for (int middle = 0; middle < ACC_COUNT; middle++) begin
      for (int row = 0; row < ACC_COUNT; row++) begin
        for (int column = row + 1; column < ACC_COUNT; column++) begin
          if (row != middle && column != middle) begin
            joined[row][column] = joined[row][column]
                                | (linked(joined, row, middle) & linked(joined, middle, column));
          end
        end
      end
    end
  end

  // Lowest label of each component, and whether it holds a touched label
  always_comb begin
    for (int row = 0; row < ACC_COUNT; row++) begin
      lowest_label[row*5 +: 5] = 5'(row);
      for (int column = ACC_COUNT - 1; column >= 0; column--) begin
        if (linked(joined, row, column)) begin
          lowest_label[row*5 +: 5] = 5'(column);
        end
      end
      lowest[row] = 1'b1;
      component_touched[row] = touched[row];
      for (int column = 0; column < ACC_COUNT; column++) begin
        if (column < row && linked(joined, row, column)) begin
          lowest[row] = 1'b0;
        end
        if (column != row && touched[column] && linked(joined, row, column)) begin
          component_touched[row] = 1'b1;
        end
      end
    end
  end

endmodule
